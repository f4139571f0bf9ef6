// Delivery: bank select, tag check, way select, replay, pointer correction, landing register and output queue.
module dic_fetch (
   input          clk,
   input          rst,
   input          scan_en,
   input          flush,
   input          sweep_active,
   input  [7:0]   sweep_index,

   // RESTART
   input          redirect_take,    // a redirect is accepted at this edge
   input          redirect_flush,   // a redirect was accepted at the last edge
   input          restart_valid,
   input  [31:5]  restart_addr,
   output         restart_take,

   // FILL WRITE STAGE
   input          wr_valid,
   input  [31:5]  wr_addr,
   input  [2:0]   wr_count,
   input  [511:0] wr_slots,
   input          wr_malformed,
   input          wr_live,          // a live request waits for this bundle
   input          wr_wanted,        // requested by the stream, or its missed bundle
   input          wr_follow,        // the stream waits for exactly this bundle
   input          wr_victim,
   input          wr_next_way,      // pointer way guessed for the successor
   output         wr_ready,
   output         fill_write,
   output         handover,         // the bundle written is landed as the stream's next packet
   output         ev_malformed,

   // LOOKUP RESULTS FOR THE MISS UNIT
   output         request_valid,
   output         request_wait,     // the stream stops on this bundle
   output [31:5]  request_addr,

   // ALLOCATION
   input          alloc_pending,
   input  [31:5]  alloc_target,
   output         alloc_read,
   output         alloc_write,
   output         alloc_hit,
   output [2:0]   alloc_count,
   output [31:5]  alloc_write_target,
   output [511:0] alloc_data,

   // BTB
   input          btb_hit,
   input  [31:5]  btb_target,
   input  [7:0]   btb_next_set,
   input  [2:0]   btb_count,
   input  [511:0] btb_data,
   output         look_go,
   output         look_valid,
   output [31:5]  look_addr,

   // BANKS
   output [7:0]   bank_addr,
   output [1:0]   slot_ce,
   output         slot_we,
   output [1:0]   tag_ce,
   output         tag_we,
   output [31:0]  tag_wd,
   input  [511:0] slot_rd0,
   input  [511:0] slot_rd1,
   // The pointer set field is always the own set plus one, so it is written but never read.
   /* verilator lint_off UNUSEDSIGNAL */
   input  [31:0]  tag_rd0,
   input  [31:0]  tag_rd1,
   /* verilator lint_on UNUSEDSIGNAL */

   // PACKET PORT
   output         pkt_valid,
   input          pkt_ready,
   output [31:0]  pkt_addr,
   output [7:0]   pkt_slot_valid,
   output [511:0] pkt_data,
   output         ev_hit,
   output         ev_btb_hit
);

   // Tag entry: valid [31], tag [30:12], count - 1 [11:9], pointer set [8:1], pointer way [0].

   // READ STAGE STATE
   reg         rd_valid_q;        // a packet read
   reg         rd_alloc_q;        // an allocation read, landed for the BTB write
   reg         alloc_write_q;     // the BTB is written from the landing register
   reg [1:0]   rd_ce_q;           // slot ways that were read
   reg         rd_seq_q;          // the read followed its predecessor's pointer
   reg [31:5]  check_q;           // address the read stage checks

   // STREAM STATE
   reg [31:5]  tail_q;            // packet in the read stage, or the packet to resume from
   reg [7:0]   tail_next_set_q;
   reg         resume_q;
   reg [1:0]   resume_ce_q;
   reg         replay_q;
   reg [1:0]   replay_ce_q;
   reg         admit_q;

   // POINTER CORRECTION
   reg         pred_valid_q;      // the last packet queued came from a slot read
   reg         pred_way_q;
   reg [2:0]   pred_count_q;
   reg         pred_pointer_q;
   reg         correct_q;
   reg [7:0]   correct_set_q;
   reg         correct_way_q;
   reg [30:0]  correct_wd_q;

   // A redirect clears the output queue at the edge that accepts it, and the rest
   // of the old stream one cycle later, while the restart select is made.
   wire kill = flush | redirect_flush;

   // TAG CHECK AND WAY SELECT
   wire tag_hit0 = tag_rd0[31] & (tag_rd0[30:12] == check_q[31:13]);
   wire tag_hit1 = tag_rd1[31] & (tag_rd1[30:12] == check_q[31:13]);
   wire both_read = rd_ce_q[0] & rd_ce_q[1];
   // A bundle may sit in both ways, with the same content, and way 0 then wins.
   wire way1 = both_read ? tag_hit1 & ~tag_hit0 : rd_ce_q[1];

   wire packet_ok   = rd_valid_q & ((tag_hit0 & rd_ce_q[0]) | (tag_hit1 & rd_ce_q[1]));
   wire packet_stop = rd_valid_q & ~btb_hit & ~packet_ok;
   wire other_way   = packet_stop & (tag_hit0 | tag_hit1);
   wire absent      = packet_stop & ~tag_hit0 & ~tag_hit1;
   wire enter       = btb_hit | packet_ok;
   wire tail_ok     = enter | resume_q;

   // pointer ways named by the entries just read, per candidate way of the successor
   wire [1:0] pointer_ce;
   assign pointer_ce[0] = (rd_ce_q[0] & ~tag_rd0[0]) | (rd_ce_q[1] & ~tag_rd1[0]);
   assign pointer_ce[1] = (rd_ce_q[0] & tag_rd0[0]) | (rd_ce_q[1] & tag_rd1[0]);

   // FILL WRITE AGE
   // Cycles the bundle has spent in the write stage, 0 in its first cycle.
   reg [1:0] wr_age_q;

   always @(posedge clk) begin
      if (rst | ~wr_valid | wr_ready)
         wr_age_q <= 2'd0;
      else if (wr_age_q != 2'd2)
         wr_age_q <= wr_age_q + 2'd1;
   end

   // HAND-OVER CONDITIONS
   // The bundle that the stream waits for is held in the write stage for up to two
   // cycles until it can be handed over, so that a short stall does not end the run.
   // After that it is written alone, which keeps every accepted fill resident in
   // bounded time. A pending restart ends the wait, and the bundle then follows the
   // usual rules.
   reg  handed_q;                 // a hand-over in the last cycle, its BTB result is due
   reg  admit_two_q;              // two places free, for a hand-over and its BTB target

   wire handover_room  = handed_q ? admit_q : admit_two_q;
   wire handover_ready = handover_room & ~rd_valid_q & ~rd_alloc_q & ~alloc_write_q & ~replay_q & ~kill;
   wire follow_hold    = wr_follow & ~restart_valid & ~handover_ready & (wr_age_q != 2'd2);

   // SOURCE PRIORITY
   // Every condition below comes from flip-flops, and the bank outputs enter only
   // at the last level. A fill the stream waits for is written at once. A fill of an
   // older stream takes a cycle that delivery leaves idle, or the banks after two
   // cycles of waiting, so it is resident in bounded time and a warm stream loses at
   // most one cycle in three. Only a restart about to select holds a fill back,
   // unless the fill is the restart's own bundle. That one is written first, and the
   // restart selects a cycle later and hits. A request ahead may already hold the target.
   wire stream_has     = rd_valid_q | resume_q;
   wire delivery_idle  = ~admit_q | (~replay_q & (~stream_has | alloc_write_q));
   wire fill_can       = wr_valid & wr_live;
   wire fill_urgent    = wr_wanted | (wr_age_q == 2'd2);
   wire restart_select = restart_valid & admit_q;
   wire fill_first     = restart_valid & (wr_addr == restart_addr);
   wire fill_go        = fill_can & ~follow_hold & (fill_first | ((fill_urgent | delivery_idle) & ~restart_select));
   wire restart_go     = (restart_valid | replay_q) & admit_q & ~fill_go;
   wire correct_go     = correct_q & ~restart_go & ~fill_go;
   wire alloc_go       = alloc_pending & admit_q & ~rd_alloc_q & ~restart_go & ~fill_go & ~correct_q;
   wire stream_go      = stream_has & admit_q & ~restart_go & ~fill_go & ~correct_q & ~alloc_go & ~alloc_write_q;
   wire btb_take       = btb_hit & stream_go;

   // HAND-OVER
   // The bundle that the stream waits for is landed straight from the write stage
   // in the cycle of its write, and its BTB lookup is made then. It takes a place
   // for its packet and keeps one for a BTB target in the next cycle, and a
   // hand-over right after another uses the place kept by the first. A BTB hit in
   // that next cycle lands the target in place of the next bundle.
   assign handover = fill_go & wr_follow & ~restart_valid & handover_ready;

   always @(posedge clk) begin
      if (rst | kill)
         handed_q <= 1'b0;
      else
         handed_q <= handover;
   end

   wire [31:5] restart_address = restart_valid ? restart_addr : tail_q;
   wire [1:0]  restart_ce      = restart_valid ? 2'b11 : replay_ce_q;

   // BANK ADDRESS AND ENABLES
   wire [7:0] base_set = sweep_active ? sweep_index
                       : restart_go   ? restart_address[12:5]
                       : fill_go      ? wr_addr[12:5]
                       : correct_q    ? correct_set_q
                       : alloc_go     ? alloc_target[12:5]
                       : tail_next_set_q;

   wire pointer_on0 = stream_go & rd_valid_q & rd_ce_q[0];
   wire pointer_on1 = stream_go & rd_valid_q & rd_ce_q[1];

   wire [1:0] base_ce;
   assign base_ce[0] = (restart_go & restart_ce[0]) | (fill_go & ~wr_victim) | alloc_go | (stream_go & resume_q & resume_ce_q[0]);
   assign base_ce[1] = (restart_go & restart_ce[1]) | (fill_go & wr_victim) | alloc_go | (stream_go & resume_q & resume_ce_q[1]);

   assign bank_addr  = btb_take ? btb_next_set : base_set;
   assign slot_ce[0] = base_ce[0] | btb_take | (pointer_on0 & ~tag_rd0[0]) | (pointer_on1 & ~tag_rd1[0]);
   assign slot_ce[1] = base_ce[1] | btb_take | (pointer_on0 & tag_rd0[0]) | (pointer_on1 & tag_rd1[0]);
   assign slot_we    = fill_go;

   wire tag_read = restart_go | alloc_go | stream_go;
   assign tag_ce[0] = sweep_active | tag_read | (fill_go & ~wr_victim) | (correct_go & ~correct_way_q);
   assign tag_ce[1] = sweep_active | tag_read | (fill_go & wr_victim) | (correct_go & correct_way_q);
   assign tag_we    = sweep_active | fill_go | correct_go;

   wire [7:0]  fill_next_set = wr_addr[12:5] + 8'd1;
   wire [31:0] fill_tag      = {1'b1, wr_addr[31:13], wr_count, fill_next_set, wr_next_way};
   // The sweep writes whole zero words, so an invalid entry never names an unknown way.
   assign tag_wd = fill_go      ? fill_tag
                 : sweep_active ? 32'd0
                 : {1'b1, correct_wd_q};

   // FILL HANDSHAKE
   // A bundle that no request waits for leaves in its first cycle without the banks.
   assign wr_ready     = wr_valid & (~wr_live | fill_go);
   assign fill_write   = fill_go;
   assign ev_malformed = wr_ready & wr_malformed;

   // READ STAGE
   // The registers below take the plain hit, so the select term btb_take drives
   // only the bank address and enables and stays short. The hit selects their
   // inputs at the last level.
   wire        stream_read = stream_go & ~packet_stop;
   wire [31:5] target_next = btb_target + 27'd1;

   // The restart select always follows a redirect, so redirect_flush leaves the
   // read stage to it.
   always @(posedge clk) begin
      if (rst | flush)
         rd_valid_q <= 1'b0;
      else
         rd_valid_q <= restart_go | stream_read;
   end

   always @(posedge clk) begin
      if (rst | flush)
         rd_alloc_q <= 1'b0;
      else
         rd_alloc_q <= alloc_go;
   end

   wire        check_own  = restart_go | alloc_go;
   wire [31:5] check_base = restart_go ? restart_address
                          : alloc_go   ? alloc_target
                          : tail_q + 27'd1;

   always @(posedge clk) begin
      rd_ce_q  <= slot_ce;
      rd_seq_q <= stream_go & ~btb_hit;
      check_q  <= btb_hit & ~check_own ? target_next : check_base;
   end

   // STREAM TAIL
   // A stream that loses the banks keeps its last packet and resumes from it,
   // repeating that packet's BTB lookup with the read of its successor.
   wire        tail_step = stream_go & ~packet_stop & ~btb_hit;
   wire [31:5] tail_base = restart_go ? restart_address
                         : tail_step  ? tail_q + 27'd1
                         : tail_q;
   wire [31:5] tail_jump = stream_go ? target_next : btb_target;

   always @(posedge clk) begin
      tail_q <= btb_hit & ~restart_go ? tail_jump : tail_base;
   end

   always @(posedge clk) begin
      if (restart_go)
         tail_next_set_q <= restart_address[12:5] + 8'd1;
      else if (stream_read)
         tail_next_set_q <= btb_hit ? btb_next_set + 8'd1 : tail_next_set_q + 8'd1;
      else if (btb_hit & ~stream_go)
         tail_next_set_q <= btb_next_set;
   end

   always @(posedge clk) begin
      if (rst | kill)
         resume_q <= 1'b0;
      else
         resume_q <= ~restart_go & ~stream_go & tail_ok;
   end

   always @(posedge clk) begin
      if (btb_hit)
         resume_ce_q <= 2'b11;
      else if (packet_ok)
         resume_ce_q <= pointer_ce;
   end

   // REPLAY
   // A packet found in the way that was not read is read again from that way.
   always @(posedge clk) begin
      if (rst | kill)
         replay_q <= 1'b0;
      else
         replay_q <= other_way | (replay_q & ~restart_go);
   end

   always @(posedge clk) begin
      if (other_way)
         replay_ce_q <= {tag_hit1, tag_hit0};
   end

   assign restart_take = restart_go & restart_valid;

   // QUEUE ADMISSION
   // pkt_ready reaches only flip-flops, so a read is admitted only when the queue
   // and the landing register have room for it and for every packet in flight,
   // with no packet leaving. The three entries and the landing register are the
   // four places that one packet per cycle needs from select to transfer. The
   // next state is formed both with and without a pop, and pkt_ready selects.
   reg  [2:0] queue_valid_q;
   reg        land_valid_q;
   wire       pop     = queue_valid_q[0] & pkt_ready;
   wire       push    = (enter | handover) & ~kill;
   wire       reading = restart_go | stream_read | handover;

   wire [1:0] queue_count = {1'b0, queue_valid_q[0]} + {1'b0, queue_valid_q[1]} + {1'b0, queue_valid_q[2]};
   wire [2:0] places_hold = {1'b0, queue_count} + {2'b00, land_valid_q} + {2'b00, push} + {2'b00, reading};
   wire [2:0] places_pop  = places_hold - {2'b00, queue_valid_q[0]};
   wire       admit_hold  = places_hold <= 3'd3;
   wire       admit_pop   = places_pop <= 3'd3;
   wire       two_hold    = places_hold <= 3'd2;
   wire       two_pop     = places_pop <= 3'd2;

   // The landing register moves into the queue whenever an entry is free after the pop.
   wire       land_stay   = land_valid_q & queue_valid_q[2] & ~pkt_ready;
   wire [1:0] count_hold  = queue_count + {1'b0, land_valid_q & ~queue_valid_q[2]};
   wire [1:0] count_pop   = queue_count - {1'b0, queue_valid_q[0]} + {1'b0, land_valid_q};
   wire [2:0] valid_hold  = {count_hold == 2'd3, count_hold >= 2'd2, count_hold != 2'd0};
   wire [2:0] valid_pop   = {count_pop == 2'd3, count_pop >= 2'd2, count_pop != 2'd0};

   always @(posedge clk) begin
      if (rst | kill | redirect_take) begin
         admit_q     <= 1'b1;
         admit_two_q <= 1'b1;
      end else begin
         admit_q     <= pkt_ready ? admit_pop : admit_hold;
         admit_two_q <= pkt_ready ? two_pop : two_hold;
      end
   end

   always @(posedge clk) begin
      if (rst | kill | redirect_take)
         queue_valid_q <= 3'b000;
      else
         queue_valid_q <= pkt_ready ? valid_pop : valid_hold;
   end

   always @(posedge clk) begin
      if (rst | kill | redirect_take)
         land_valid_q <= 1'b0;
      else
         land_valid_q <= push | land_stay;
   end

   // PREDECESSOR
   always @(posedge clk) begin
      if (rst | kill | fill_go)
         pred_valid_q <= 1'b0;
      else if (enter)
         pred_valid_q <= ~btb_hit;
   end

   always @(posedge clk) begin
      if (packet_ok) begin
         pred_way_q     <= way1;
         pred_count_q   <= way1 ? tag_rd1[11:9] : tag_rd0[11:9];
         pred_pointer_q <= way1 ? tag_rd1[0] : tag_rd0[0];
      end
   end

   // POINTER CORRECTION
   // The predecessor's entry is rebuilt from the fields kept at its read and
   // written in one stolen cycle. A fill into its set cancels the rewrite.
   wire        found_way     = tag_hit1 & ~tag_hit0;
   wire        correct_need  = rd_valid_q & ~btb_hit & (tag_hit0 | tag_hit1) & rd_seq_q & pred_valid_q & (pred_pointer_q != found_way) & ~fill_go & ~redirect_flush;
   wire [31:5] pred_addr     = check_q - 27'd1;
   wire        correct_clash = fill_go & (wr_addr[12:5] == correct_set_q);

   always @(posedge clk) begin
      if (rst | flush)
         correct_q <= 1'b0;
      else if (correct_q)
         correct_q <= ~correct_go & ~correct_clash;
      else
         correct_q <= correct_need;
   end

   always @(posedge clk) begin
      if (~correct_q) begin
         correct_set_q <= pred_addr[12:5];
         correct_way_q <= pred_way_q;
         correct_wd_q  <= {pred_addr[31:13], pred_count_q, check_q[12:5], found_way};
      end
   end

   assign request_valid = absent & ~redirect_flush;
   assign request_wait  = absent;
   assign request_addr  = check_q;

   // ALLOCATION
   // The read lands like a packet and the BTB is written from the landing register
   // in the next cycle, so the read waits for queue credit. The update leaves its
   // buffer at the read, and the next read may come in the write cycle.
   reg alloc_hit_q;

   always @(posedge clk) begin
      if (rst | flush)
         alloc_write_q <= 1'b0;
      else
         alloc_write_q <= rd_alloc_q;
   end

   always @(posedge clk) begin
      alloc_hit_q <= tag_hit0 | tag_hit1;
   end

   assign alloc_read  = alloc_go;
   assign alloc_write = alloc_write_q;
   assign alloc_hit   = alloc_hit_q;

   // BTB LOOKUP
   // A target found after a hand-over is looked up again when the stream resumes.
   assign look_go    = stream_go | handover;
   assign look_valid = (stream_go & tail_ok) | (handover & ~btb_hit);
   assign look_addr  = wr_follow & ~stream_has ? wr_addr : tail_q;

   // LANDING REGISTER
   // The tag compare and the BTB hit select only this register. A BTB hit has a
   // slot read or a hand-over in the cycle before it, so the clock gate opens on
   // those flags alone. A hand-over comes only with an empty read stage, so the
   // fill is selected by the read flags, and the register takes no other word then.
   wire [2:0]   slot_count = way1 ? tag_rd1[11:9] : tag_rd0[11:9];
   wire [511:0] slot_word  = way1 ? slot_rd1 : slot_rd0;
   wire         land_fill  = ~rd_valid_q & ~rd_alloc_q;
   wire [541:0] base_word  = land_fill ? {wr_addr, wr_count, wr_slots} : {check_q, slot_count, slot_word};
   wire [541:0] in_word    = btb_hit ? {btb_target, btb_count, btb_data} : base_word;

   wire         land_clk;
   reg  [541:0] land_q;           // address [541:515], count - 1 [514:512], slots [511:0]

   dic_clock_gate u_gate_land (
      .clk         (clk),
      .enable      (rd_valid_q | rd_alloc_q | handover | handed_q),
      .test_enable (scan_en),
      .gated_clk   (land_clk)
   );

   always @(posedge land_clk) begin
      land_q <= in_word;
   end

   assign alloc_write_target = land_q[541:515];
   assign alloc_count        = land_q[514:512];
   assign alloc_data         = land_q[511:0];

   // Slot 0 is valid in every packet. Its valid bit is driven as a constant and kept
   // out of the queue entries, where a flip-flop would start unknown.
   reg [7:1] land_slot_valid;
   integer s;

   always @(*) begin
      for (s = 1; s < 8; s = s + 1)
         land_slot_valid[s] = s[2:0] <= land_q[514:512];
   end

   wire [545:0] land_word = {land_q[541:515], land_slot_valid, land_q[511:0]};

   // OUTPUT QUEUE
   // Entry 0 drives the port. Entries move down by one when the port takes a packet.
   // Valid entries are contiguous from entry 0, so a pop is a pkt_ready with entry 0 valid.
   wire [2:0] load_hold;
   assign load_hold[0] = land_valid_q & ~queue_valid_q[0];
   assign load_hold[1] = land_valid_q & queue_valid_q[0] & ~queue_valid_q[1];
   assign load_hold[2] = land_valid_q & queue_valid_q[1] & ~queue_valid_q[2];

   wire [2:0] load_pop;
   assign load_pop[0] = queue_valid_q[1] | land_valid_q;
   assign load_pop[1] = queue_valid_q[2] | (land_valid_q & queue_valid_q[1]);
   assign load_pop[2] = land_valid_q & queue_valid_q[2];

   wire shift0 = pkt_ready & queue_valid_q[1];
   wire shift1 = pkt_ready & queue_valid_q[2];

   wire [2:0] entry_load = pkt_ready ? load_pop : load_hold;

   wire [2:0] entry_clk;
   reg  [545:0] entry0_q;         // address [545:519], valid of slots 7 to 1 [518:512], slots [511:0]
   reg  [545:0] entry1_q;
   reg  [545:0] entry2_q;

   dic_clock_gate u_gate_entry0 (
      .clk         (clk),
      .enable      (entry_load[0]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[0])
   );

   dic_clock_gate u_gate_entry1 (
      .clk         (clk),
      .enable      (entry_load[1]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[1])
   );

   dic_clock_gate u_gate_entry2 (
      .clk         (clk),
      .enable      (entry_load[2]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[2])
   );

   always @(posedge entry_clk[0]) begin
      entry0_q <= shift0 ? entry1_q : land_word;
   end

   always @(posedge entry_clk[1]) begin
      entry1_q <= shift1 ? entry2_q : land_word;
   end

   always @(posedge entry_clk[2]) begin
      entry2_q <= land_word;
   end

   assign pkt_valid      = queue_valid_q[0];
   assign pkt_addr       = {entry0_q[545:519], 5'b00000};
   assign pkt_slot_valid = {entry0_q[518:512], 1'b1};
   assign pkt_data       = entry0_q[511:0];

   // EVENTS
   // A packet counts as a BTB hit when it does not follow the packet accepted
   // before it and is not the first one after a redirect.
   reg        first_q;
   reg [31:5] expect_q;

   always @(posedge clk) begin
      if (rst | kill)
         first_q <= 1'b1;
      else if (pop)
         first_q <= 1'b0;
   end

   always @(posedge clk) begin
      if (pop)
         expect_q <= entry0_q[545:519] + 27'd1;
   end

   assign ev_hit     = pop;
   assign ev_btb_hit = pop & ~first_q & (entry0_q[545:519] != expect_q);

endmodule
