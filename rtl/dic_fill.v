// Fill pipeline: skid buffer, header decode, expansion lanes and write stage.
module dic_fill #(
   parameter LANES = 8
) (
   input          clk,
   input          rst,
   input          scan_en,
   input          fill_enable,
   input          fill_valid,
   output         fill_ready,
   input  [31:0]  fill_addr,
   input  [255:0] fill_data,
   output         dec_done,         // the decoded bundle moves into the write stage
   output [31:5]  dec_addr,
   output         wr_valid,
   input          wr_ready,
   output [31:5]  wr_addr,
   output [2:0]   wr_count,
   output [511:0] wr_slots,
   output         wr_malformed
);

   genvar i;

   // SKID BUFFER
   // The main entry feeds the decode stage directly. The skid entry catches the one
   // bundle that can arrive while fill_ready is still high from the cycle before.
   reg          ready_q;
   reg          main_valid;
   reg          skid_valid;
   reg  [31:5]  main_addr;
   reg  [255:0] main_data;
   reg  [31:5]  skid_addr;
   reg  [255:0] skid_data;
   wire         main_clk;
   wire         skid_clk;
   wire         decode_load;

   wire push = fill_valid & ready_q;
   wire main_load = (~main_valid | decode_load) & (skid_valid | push);
   wire skid_load = push & main_valid & ~decode_load;
   wire main_valid_next = (main_valid & ~decode_load) | skid_valid | push;
   wire skid_valid_next = (skid_valid & ~decode_load) | skid_load;

   always @(posedge clk) begin
      if (rst) begin
         ready_q <= 1'b0;
         main_valid <= 1'b0;
         skid_valid <= 1'b0;
      end else begin
         ready_q <= fill_enable & ~(main_valid_next & skid_valid_next);
         main_valid <= main_valid_next;
         skid_valid <= skid_valid_next;
      end
   end

   dic_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
   );

   always @(posedge main_clk) begin
      main_addr <= skid_valid ? skid_addr : fill_addr[31:5];
      main_data <= skid_valid ? skid_data : fill_data;
   end

   dic_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
   );

   always @(posedge skid_clk) begin
      skid_addr <= fill_addr[31:5];
      skid_data <= fill_data;
   end

   assign fill_ready = ready_q;

   // HEADER DECODE
   wire [2:0] count = main_data[2:0];
   wire [7:0] header_active = 8'hff >> (3'd7 - count);
   wire [2:0] length [0:7];
   wire [7:0] instruction_bad;

   generate
      for (i = 0; i < 8; i = i + 1) begin : header
         wire [2:0] length_field = main_data[3 + 24*i + 3 +: 3];
         wire [2:0] tail_length = (length_field > 3'd5) ? 3'd5 : length_field;

         assign length[i] = tail_length;
         assign instruction_bad[i] = header_active[i] & (length_field > 3'd5);
      end
   endgenerate

   // Tail ends S(i+1) as a prefix tree, three adders deep
   wire [3:0] pair_01 = {1'b0, length[0]} + {1'b0, length[1]};
   wire [3:0] pair_23 = {1'b0, length[2]} + {1'b0, length[3]};
   wire [3:0] pair_45 = {1'b0, length[4]} + {1'b0, length[5]};
   wire [3:0] pair_67 = {1'b0, length[6]} + {1'b0, length[7]};
   wire [4:0] quad_03 = {1'b0, pair_01} + {1'b0, pair_23};
   wire [4:0] triple_46 = {1'b0, pair_45} + {2'b00, length[6]};
   wire [4:0] quad_47 = {1'b0, pair_45} + {1'b0, pair_67};
   wire [5:0] tail_end [0:7];

   assign tail_end[0] = {3'b000, length[0]};
   assign tail_end[1] = {2'b00, pair_01};
   assign tail_end[2] = {2'b00, pair_01} + {3'b000, length[2]};
   assign tail_end[3] = {1'b0, quad_03};
   assign tail_end[4] = {1'b0, quad_03} + {3'b000, length[4]};
   assign tail_end[5] = {1'b0, quad_03} + {2'b00, pair_45};
   assign tail_end[6] = {1'b0, quad_03} + {1'b0, triple_46};
   assign tail_end[7] = {1'b0, quad_03} + {1'b0, quad_47};

   // DECODE REGISTER
   reg          decode_valid;
   reg  [31:5]  decode_addr;
   reg  [255:0] decode_data;
   reg          decode_bad;
   reg  [7:1]   decode_active_q;
   wire [7:0]   decode_active;
   wire [47:0]  decode_end;
   wire         decode_clk;

   dic_clock_gate u_decode_gate (
      .clk         (clk),
      .enable      (decode_load),
      .test_enable (scan_en),
      .gated_clk   (decode_clk)
   );

   always @(posedge decode_clk) begin
      decode_addr <= main_addr;
      decode_data <= main_data;
      decode_bad <= |instruction_bad;
      decode_active_q <= header_active[7:1];
   end

   // A bundle holds at least one instruction, so instruction 0 is active by
   // construction and has no flip-flop that could start unknown.
   assign decode_active = {decode_active_q, 1'b1};

   // Tail end i is at most 5(i+1), so only that many bits are kept. The constant
   // upper bits remove the unused shifter stages of the low lanes.
   generate
      for (i = 0; i < 8; i = i + 1) begin : end_register
         localparam WIDTH = (i == 0) ? 3 : (i < 3) ? 4 : (i < 6) ? 5 : 6;
         reg [WIDTH-1:0] end_q;

         always @(posedge decode_clk) begin
            end_q <= tail_end[i][WIDTH-1:0];
         end

         if (WIDTH < 6) begin : narrow
            assign decode_end[6*i +: 6] = {{(6 - WIDTH){1'b0}}, end_q};
         end else begin : full
            assign decode_end[6*i +: 6] = end_q;
         end
      end
   endgenerate

   // PASS CONTROL
   reg  wr_valid_q;
   wire second_pass;
   wire last_pass;
   wire [2:0] decode_count = decode_data[2:0];
   wire lane_fire = decode_valid & (~wr_valid_q | wr_ready);
   wire first_fire = lane_fire & ~second_pass;
   wire decode_done = lane_fire & last_pass;

   assign decode_load = main_valid & (~decode_valid | decode_done);

   // A bundle with more instructions than lanes takes a second pass for
   // instructions LANES and up, and the write stage stays invalid between passes.
   generate
      if (LANES < 8) begin : two_pass
         reg second_q;

         always @(posedge clk) begin
            if (rst) begin
               second_q <= 1'b0;
            end else if (lane_fire) begin
               second_q <= ~last_pass;
            end
         end

         assign second_pass = second_q;
         assign last_pass = ~decode_active[LANES] | second_q;
      end else begin : one_pass
         assign second_pass = 1'b0;
         assign last_pass = 1'b1;
      end
   endgenerate

   always @(posedge clk) begin
      if (rst) begin
         decode_valid <= 1'b0;
         wr_valid_q <= 1'b0;
      end else begin
         decode_valid <= decode_load | (decode_valid & ~decode_done);
         wr_valid_q <= lane_fire ? last_pass : (wr_valid_q & ~wr_ready);
      end
   end

   // LANES
   wire [64*LANES-1:0] lane_slot;

   generate
      for (i = 0; i < LANES; i = i + 1) begin : lane
         wire [23:0] lane_head;
         wire [5:0]  lane_end;
         wire        lane_active;

         if (i + LANES < 8) begin : paired
            assign lane_head = second_pass ? decode_data[3 + 24*(i + LANES) +: 24]
                                           : decode_data[3 + 24*i +: 24];
            assign lane_end = second_pass ? decode_end[6*(i + LANES) +: 6] : decode_end[6*i +: 6];
            assign lane_active = second_pass ? decode_active[i + LANES] : decode_active[i];
         end else begin : single
            assign lane_head = decode_data[3 + 24*i +: 24];
            assign lane_end = decode_end[6*i +: 6];
            assign lane_active = decode_active[i];
         end

         dic_lane u_lane (
            .bundle   (decode_data),
            .head     (lane_head),
            .tail_end (lane_end),
            .active   (lane_active),
            .slot     (lane_slot[64*i +: 64])
         );
      end
   endgenerate

   // Heads and tails overlap when 3 + 24N > 256 - 8S(N). Both sides are whole bytes
   // apart from the 3 count bits, so the test is 3N + S(N) > 31. It reads the
   // registered tail ends and runs beside the lanes.
   wire [5:0] last_end = decode_end[6*decode_count +: 6];
   wire [6:0] packed_bytes = {2'b00, decode_count, 2'b00} - {4'b0000, decode_count}
                             + 7'd3 + {1'b0, last_end};
   wire       decode_malformed = decode_bad | (packed_bytes > 7'd31);

   // WRITE STAGE
   reg  [31:5] write_addr;
   reg  [2:0]  write_count;
   reg         write_malformed;
   wire        write_clk;

   dic_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (first_fire),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
   );

   always @(posedge write_clk) begin
      write_addr <= decode_addr;
      write_count <= decode_count;
      write_malformed <= decode_malformed;
   end

   // One gate per slot keeps each gated clock local to its lane column.
   generate
      for (i = 0; i < 8; i = i + 1) begin : slot
         wire        slot_clk;
         wire        slot_enable;
         wire [63:0] slot_next;
         reg  [63:0] slot_q;

         if (i < LANES) begin : first
            assign slot_enable = first_fire;
            assign slot_next = lane_slot[64*i +: 64];
         end else begin : second
            assign slot_enable = lane_fire;
            assign slot_next = second_pass ? lane_slot[64*(i - LANES) +: 64] : 64'd0;
         end

         dic_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_enable),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
         );

         always @(posedge slot_clk) begin
            slot_q <= slot_next;
         end

         assign wr_slots[64*i +: 64] = slot_q;
      end
   endgenerate

   assign dec_done = decode_done;
   assign dec_addr = decode_addr;

   assign wr_valid = wr_valid_q;
   assign wr_addr = write_addr;
   assign wr_count = write_count;
   assign wr_malformed = write_malformed;

endmodule
