// One expansion lane: joins a head with its tail and formats the 64-bit slot.
module dic_lane (
   input  [255:0] bundle,
   input  [23:0]  head,
   input  [5:0]   tail_end,       // bytes from bundle bit 255 down to the end of the tail
   input          active,
   output [63:0]  slot
);

   // HEAD FIELDS
   wire [23:0] kept_head = active ? head : 24'd0;
   wire [2:0]  unit = kept_head[2:0];
   wire [2:0]  length_field = kept_head[5:3];
   wire [1:0]  register_count = kept_head[7:6];
   wire [2:0]  tail_length = (length_field > 3'd5) ? 3'd5 : length_field;

   // TAIL REALIGN
   // The window holds the five bytes that end at byte offset tail_end, counted down
   // from bit 255. It is cut from the bundle rotated left by tail_end - 5 bytes, so
   // bytes past bit 0 wrap to the top and are cleared by the mask below. The low five
   // bytes of the bundle are also cleared unless the window ends past offset 27,
   // which removes them from the lanes whose tails never reach them.
   wire         wraps = tail_end > 6'd27;
   wire [255:0] rotated = {bundle[39:0] & {40{wraps}}, bundle[255:40]};
   wire [159:0] shift_16 = tail_end[4] ? {rotated[127:0], rotated[255:224]} : rotated[255:96];
   wire [95:0]  shift_8 = tail_end[3] ? shift_16[95:0] : shift_16[159:64];
   wire [63:0]  shift_4 = tail_end[2] ? shift_8[63:0] : shift_8[95:32];
   wire [47:0]  shift_2 = tail_end[1] ? shift_4[47:0] : shift_4[63:16];
   wire [39:0]  window = tail_end[0] ? shift_2[39:0] : shift_2[47:8];

   // Window byte k belongs to the tail when k < tail_length, and lies inside the
   // bundle when its offset tail_end - 1 - k is below 32.
   wire [4:0] byte_kept;

   genvar k;
   generate
      for (k = 0; k < 5; k = k + 1) begin : mask
         assign byte_kept[k] = (tail_length > k) & (tail_end <= 32 + k);
      end
   endgenerate

   wire [39:0] tail_mask = {{8{byte_kept[4]}},
                            {8{byte_kept[3]}},
                            {8{byte_kept[2]}},
                            {8{byte_kept[1]}},
                            {8{byte_kept[0]}}};
   wire [39:0] tail = window & tail_mask;

   // SLOT FORMAT
   // The body follows the three head fields, so an operation continues into the register
   // fields that the instruction leaves unused and every operation bit reaches the slot.
   wire [55:0] body = {tail, kept_head[23:8]};

   assign slot = {body, register_count, tail_length, unit};

endmodule
