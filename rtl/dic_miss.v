// Miss unit: redirect and update inputs, outstanding requests, fill matching and replacement.
module dic_miss (
   input          clk,
   input          rst,
   input          flush,
   input          open,
   input          open_next,

   // REDIRECT PORT
   input          redir_valid,
   output         redir_ready,
   input  [31:5]  redir_addr,
   output         redirect_take,
   output         redirect_flush,   // a redirect was accepted at the last edge
   output         restart_valid,
   output [31:5]  restart_addr,
   input          restart_take,

   // UPDATE PORT
   input          upd_valid,
   output         upd_ready,
   input  [31:5]  upd_branch,
   input  [31:5]  upd_target,
   output         alloc_pending,
   output [31:5]  alloc_branch,     // of the allocation being written
   output [31:5]  alloc_target,
   input          alloc_read,

   // MISS PORT
   output         miss_valid,
   input          miss_ready,
   output [31:0]  miss_addr,

   // DECODE STAGE
   input          dec_done,         // the decoded bundle moves into the write stage at this edge
   input  [31:5]  dec_addr,

   // FILL WRITE STAGE
   input          wr_valid,
   input          wr_ready,
   input  [31:5]  wr_addr,
   output         wr_live,          // a live request waits for the bundle
   output         wr_wanted,        // the stream waits for this bundle or requested it
   output         wr_follow,        // the stream waits for exactly this bundle
   output         wr_victim,
   output         wr_next_way,
   input          fill_write,
   input          handover,         // the bundle written is also landed as a packet

   // LOOKUP RESULTS
   input          request_valid,
   input          request_wait,
   input  [31:5]  request_addr,
   input          btb_hit,

   output         ev_miss,
   output         ev_redirect
);

   localparam       ENTRIES     = 16;
   localparam [4:0] AHEAD_LIMIT = ENTRIES;

   localparam [1:0] FREE    = 2'd0;
   localparam [1:0] PENDING = 2'd1;
   localparam [1:0] SENT    = 2'd2;

   genvar i;
   integer k;

   // REDIRECT
   // redir_ready is high whenever the ports are open, so a redirect never waits.
   // The port reaches only the restart registers and redirect_q. Delivery clears
   // the old stream from redirect_q one cycle later, in the restart select cycle.
   reg redirect_q;

   assign redir_ready   = open;
   assign redirect_take = redir_valid & open;
   assign ev_redirect   = redirect_take;

   always @(posedge clk) begin
      if (rst | flush)
         redirect_q <= 1'b0;
      else
         redirect_q <= redirect_take;
   end

   assign redirect_flush = redirect_q;

   // LOOKUP RESULT
   // The result of the read stage is registered, so the table compares, the
   // allocation and the restart bookkeeping take the cycle after the tag compare.
   // A fill written in the lookup cycle is compared here too, because its entry
   // is free by the next cycle.
   reg        lookup_q;
   reg        lookup_wait_q;
   reg        lookup_filled_q;
   reg [31:5] lookup_addr_q;

   always @(posedge clk) begin
      if (rst | flush)
         lookup_q <= 1'b0;
      else
         lookup_q <= request_valid;
   end

   always @(posedge clk) begin
      lookup_wait_q   <= request_wait;
      lookup_filled_q <= fill_write & (wr_addr == request_addr);
      lookup_addr_q   <= request_addr;
   end

   // OUTSTANDING TABLE
   reg [1:0]  state_q [0:ENTRIES-1];
   reg        marked_q [0:ENTRIES-1];
   reg        current_q [0:ENTRIES-1];  // requested since the last redirect
   reg [31:5] addr_q [0:ENTRIES-1];

   reg [ENTRIES-1:0] free;
   reg [ENTRIES-1:0] marked;
   reg [ENTRIES-1:0] current;

   always @(*) begin
      for (k = 0; k < ENTRIES; k = k + 1) begin
         free[k]    = state_q[k] == FREE;
         marked[k]  = marked_q[k];
         current[k] = current_q[k];
      end
   end

   // STREAM WAIT
   reg        wait_q;
   reg [31:5] wait_addr_q;         // bundle the stream waits for
   reg [31:5] wait_next_q;         // wait_addr_q + 1
   reg        run_q;               // a run ahead is open for the stream
   reg        gap_q;               // another bundle was written while the run was open
   reg        reread_q;            // a hand-over ended the wait, restart unless the BTB hits
   reg [255:0] victim_q;

   reg                       miss_valid_q;
   reg [$clog2(ENTRIES)-1:0] miss_entry_q;
   reg [31:5]                miss_addr_q;

   // WRITE STAGE FLAGS
   reg [ENTRIES-1:0] wr_entry_q;   // entry held by the bundle in the write stage
   reg               live_q;
   reg               current_live_q;
   reg               wait_same_q;
   reg               victim_way_q;
   reg               next_way_q;

   // FILL MATCH
   // The bundle in the decode stage is compared with the table, and the result
   // moves into the write stage with it, so a bundle is written in its first cycle
   // there. Only a sent request can be answered, and an entry that the bundle in
   // the write stage holds is left out, so a second fill of one address finds no
   // entry. A request marked at an invalidation still takes its fill, which is
   // then dropped.
   wire [ENTRIES-1:0] decode_hit;

   generate
      for (i = 0; i < ENTRIES; i = i + 1) begin : g_match
         assign decode_hit[i] = (state_q[i] == SENT) & (addr_q[i] == dec_addr) & ~(wr_valid & wr_entry_q[i]);
      end
   endgenerate

   // A stream miss looked up at the edge that accepted a redirect belongs to the
   // old stream and is dropped.
   wire stream_miss = lookup_q & lookup_wait_q & ~redirect_q;

   // A BTB hit beside a hand-over ends the wait, so the late hit is left out of the
   // wait address and the run, which no longer matter then.
   wire [31:5] wait_target = stream_miss ? lookup_addr_q
                           : handover    ? wait_next_q
                           : wait_addr_q;
   wire [31:5] stage_addr  = dec_done ? dec_addr : wr_addr;

   wire [7:0]   decode_set      = dec_addr[12:5];
   wire [7:0]   decode_next_set = dec_addr[12:5] + 8'd1;
   wire         same_set        = fill_write & (wr_addr[12:5] == decode_set);
   wire         same_next_set   = fill_write & (wr_addr[12:5] == decode_next_set);

   always @(posedge clk) begin
      if (dec_done)
         wr_entry_q <= decode_hit;
   end

   always @(posedge clk) begin
      if (rst) begin
         live_q         <= 1'b0;
         current_live_q <= 1'b0;
      end else if (dec_done) begin
         live_q         <= (|(decode_hit & ~marked)) & ~flush;
         current_live_q <= (|(decode_hit & ~marked & current)) & ~redirect_q;
      end else begin
         live_q         <= live_q & ~flush;
         current_live_q <= current_live_q & ~redirect_q;
      end
   end

   always @(posedge clk) begin
      wait_same_q <= stage_addr == wait_target;
   end

   // A fill written in the same cycle flips the victim bit that the next bundle reads.
   always @(posedge clk) begin
      if (dec_done) begin
         victim_way_q <= victim_q[decode_set] ^ same_set;
         next_way_q   <= victim_q[decode_next_set] ^ same_next_set;
      end
   end

   assign wr_live     = live_q;
   assign wr_follow   = wait_q & wait_same_q;
   assign wr_wanted   = current_live_q | wr_follow;
   assign wr_victim   = victim_way_q;
   assign wr_next_way = next_way_q;

   wire [ENTRIES-1:0] retire = wr_entry_q & {ENTRIES{wr_valid & wr_ready}};

   // RUN AHEAD
   // While the stream waits, the next addresses are requested one per cycle with
   // no tag lookup, at most ENTRIES ahead of the awaited bundle. A stream miss
   // opens a run at its own address unless it falls inside the open one. An
   // address with an unmarked entry is passed over, and one with a marked entry is
   // tried again until that entry's old fill has been dropped.
   reg [31:5] ahead_addr_q;
   reg [4:0]  ahead_count_q;       // ahead_addr_q - wait_addr_q

   wire ahead_empty = ahead_count_q == 5'd0;
   wire ahead_go    = wait_q & ~stream_miss & ~redirect_q & (ahead_count_q != AHEAD_LIMIT);

   // the run tries the awaited bundle itself, named for the scenario probes
   /* verilator lint_off UNUSEDSIGNAL */
   wire retry       = ahead_go & ahead_empty;
   /* verilator lint_on UNUSEDSIGNAL */
   wire candidate   = stream_miss | ahead_go;

   wire [31:5] candidate_addr = stream_miss ? lookup_addr_q : ahead_addr_q;

   wire [ENTRIES-1:0] candidate_hit;

   generate
      for (i = 0; i < ENTRIES; i = i + 1) begin : g_candidate
         assign candidate_hit[i] = (state_q[i] != FREE) & (addr_q[i] == candidate_addr);
      end
   endgenerate

   wire candidate_live   = |(candidate_hit & ~marked);
   wire candidate_filled = stream_miss & ((fill_write & (wr_addr == lookup_addr_q)) | lookup_filled_q);
   wire allocate         = candidate & ~(|candidate_hit) & ~candidate_filled & (|free) & ~flush;
   wire step             = allocate | (candidate & candidate_live);

   reg [$clog2(ENTRIES)-1:0] allocate_index;

   always @(*) begin
      allocate_index = 0;
      for (k = ENTRIES - 1; k >= 0; k = k - 1) begin
         if (free[k])
            allocate_index = k[$clog2(ENTRIES)-1:0];
      end
   end

   // A hand-over of a bundle that the run has not passed yet moves the run on with it.
   wire catch_up = handover & ahead_empty;

   // A stream miss inside the open run on a bundle that is still requested keeps the
   // run, so bundles that it has already brought in are not requested again.
   wire [31:5] run_distance = ahead_addr_q - lookup_addr_q;
   wire        run_inside   = (run_distance[31:10] == 22'd0) & (run_distance[9:5] != 5'd0) & (run_distance[9:5] <= AHEAD_LIMIT);
   wire        run_keep     = stream_miss & run_q & candidate_live & run_inside;

   always @(posedge clk) begin
      if (rst | flush | redirect_q | btb_hit)
         run_q <= 1'b0;
      else if (stream_miss)
         run_q <= 1'b1;
   end

   always @(posedge clk) begin
      if (run_keep) begin
         ahead_count_q <= run_distance[9:5];
      end else if (stream_miss) begin
         ahead_addr_q  <= lookup_addr_q + {26'd0, step};
         ahead_count_q <= {4'd0, step};
      end else begin
         ahead_addr_q  <= ahead_addr_q + {26'd0, step | catch_up};
         ahead_count_q <= catch_up ? 5'd0 : ahead_count_q + {4'd0, step} - {4'd0, handover};
      end
   end

   // MISS PORT
   // miss_ready only selects between the next states with and without a send,
   // both formed from flip-flops, so the port reaches no deeper logic.
   wire send = miss_valid_q & miss_ready;

   // SEND ORDER
   // Requests that wait behind the one on miss_* keep their order in a queue of
   // entry numbers, so they leave in address order after miss_ready has been low.
   // An invalidation and a redirect free them, and only the one presented stays.
   reg [$clog2(ENTRIES)-1:0] order_q [0:ENTRIES-1];
   reg [4:0]                 order_count_q;

   wire waiting_any = (order_count_q != 5'd0) & ~redirect_q;

   // A request allocated while nothing waits goes to the port at once.
   wire                       valid_hold = miss_valid_q | waiting_any | allocate;
   wire                       valid_send = waiting_any | allocate;
   wire                       load_hold  = ~miss_valid_q & (waiting_any | allocate);
   wire                       load_send  = waiting_any | allocate;
   wire                       load       = miss_ready ? load_send : load_hold;
   wire [$clog2(ENTRIES)-1:0] load_entry = waiting_any ? order_q[0] : allocate_index;
   wire [31:5]                load_addr  = waiting_any ? addr_q[order_q[0]] : candidate_addr;

   wire order_pop  = load & waiting_any;
   wire order_push = allocate & ~(load & ~waiting_any);

   wire [4:0] order_fill = order_count_q - {4'd0, order_pop};

   always @(posedge clk) begin
      if (rst | flush | redirect_q)
         order_count_q <= 5'd0;
      else
         order_count_q <= order_fill + {4'd0, order_push};
   end

   always @(posedge clk) begin
      for (k = 0; k < ENTRIES; k = k + 1) begin
         if (order_push & (order_fill == k[4:0]))
            order_q[k] <= allocate_index;
         else if (order_pop & (k < ENTRIES - 1))
            order_q[k] <= order_q[(k + 1) % ENTRIES];
      end
   end

   always @(posedge clk) begin
      if (rst | flush)
         miss_valid_q <= 1'b0;
      else
         miss_valid_q <= miss_ready ? valid_send : valid_hold;
   end

   always @(posedge clk) begin
      if (load) begin
         miss_entry_q <= load_entry;
         miss_addr_q  <= load_addr;
      end
   end

   assign miss_valid = miss_valid_q;
   assign miss_addr  = {miss_addr_q, 5'b00000};
   assign ev_miss    = send;

   // TABLE ENTRIES
   // An invalidation frees the requests not yet sent and marks the sent ones. A
   // redirect frees those not yet presented.
   generate
      for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
         wire       presented = miss_valid_q & (miss_entry_q == i);
         wire       allocated = allocate & (allocate_index == i);
         reg  [1:0] state_hold;
         reg  [1:0] state_send;

         always @(*) begin
            if (flush) begin
               state_hold = (state_q[i] == SENT) & ~retire[i] ? SENT : FREE;
               state_send = ((state_q[i] == SENT) | presented) & ~retire[i] ? SENT : FREE;
            end else if (retire[i] | (redirect_q & (state_q[i] == PENDING) & ~presented)) begin
               state_hold = FREE;
               state_send = FREE;
            end else begin
               state_hold = allocated ? PENDING : state_q[i];
               state_send = presented ? SENT : state_hold;
            end
         end

         always @(posedge clk) begin
            if (rst)
               state_q[i] <= FREE;
            else
               state_q[i] <= miss_ready ? state_send : state_hold;
         end

         always @(posedge clk) begin
            if (flush)
               marked_q[i] <= 1'b1;
            else if (allocated)
               marked_q[i] <= 1'b0;
         end

         // A candidate looked up before the redirect is allocated as an old one.
         always @(posedge clk) begin
            if (allocated | redirect_q)
               current_q[i] <= allocated & ~redirect_q;
         end

         always @(posedge clk) begin
            if (allocated)
               addr_q[i] <= candidate_addr;
         end
      end
   endgenerate

   // STREAM WAIT AND RESTART AFTER FILL
   // The awaited bundle is written and handed over, and the stream then waits for
   // the next one. Without a hand-over the stream restarts on the written bundle.
   // A stream miss on a bundle written in its lookup cycle or in this one
   // restarts at once.
   wire refill    = (fill_write & wr_follow & ~handover) | candidate_filled;
   wire wait_stop = handover & gap_q;

   always @(posedge clk) begin
      if (rst | flush | redirect_q | refill | btb_hit | wait_stop)
         wait_q <= 1'b0;
      else if (stream_miss)
         wait_q <= 1'b1;
   end

   always @(posedge clk) begin
      if (stream_miss) begin
         wait_addr_q <= lookup_addr_q;
         wait_next_q <= lookup_addr_q + 27'd1;
      end else if (handover) begin
         wait_addr_q <= wait_next_q;
         wait_next_q <= wait_next_q + 27'd1;
      end
   end

   // A bundle written between the awaited one and the run's next request, other
   // than the awaited one, may be one the stream reaches later with no fill to
   // come: an answer out of order, or an older request that the run passed over.
   // Every later hand-over then ends the wait, and the stream reads on from the
   // banks once the BTB result of that hand-over is known. The next request itself
   // counts too, because the run may pass over its entry in the cycle of its write.
   wire [31:5] run_offset = wr_addr - wait_addr_q;
   wire        run_passed = (run_offset[31:10] == 22'd0) & (run_offset[9:5] <= ahead_count_q);

   always @(posedge clk) begin
      if (fill_write & run_q & ~wr_follow & run_passed)
         gap_q <= 1'b1;
      else if (stream_miss & ~run_keep)
         gap_q <= 1'b0;
   end

   always @(posedge clk) begin
      if (rst | flush | redirect_q)
         reread_q <= 1'b0;
      else
         reread_q <= wait_q & wait_stop & ~btb_hit;
   end

   // A redirect in the cycle before voids the reread, which belongs to the old stream.
   wire reread = reread_q & ~btb_hit & ~redirect_q;

   reg        restart_q;
   reg [31:5] restart_addr_q;

   always @(posedge clk) begin
      if (rst | flush)
         restart_q <= 1'b0;
      else if (redirect_take | refill | reread)
         restart_q <= 1'b1;
      else if (restart_take)
         restart_q <= 1'b0;
   end

   always @(posedge clk) begin
      if (redirect_take)
         restart_addr_q <= redir_addr;
      else if (refill)
         restart_addr_q <= stream_miss ? lookup_addr_q : wait_addr_q;
      else if (reread)
         restart_addr_q <= wait_addr_q;
   end

   assign restart_valid = restart_q;
   assign restart_addr  = restart_addr_q;

   // UPDATE BUFFER
   // The buffer is empty whenever upd_ready is high, so it loads the port on every
   // such cycle and upd_valid only selects the next state.
   reg        update_q;
   reg        update_ready_q;
   reg [31:5] branch_q;
   reg [31:5] target_q;
   reg [31:5] write_branch_q;

   wire update_stay = ~flush & update_q & ~alloc_read;
   wire update_take = ~flush & update_ready_q;

   always @(posedge clk) begin
      if (rst) begin
         update_q       <= 1'b0;
         update_ready_q <= 1'b0;
      end else begin
         update_q       <= upd_valid ? update_take | update_stay : update_stay;
         update_ready_q <= upd_valid ? open_next & ~update_take & ~update_stay : open_next & ~update_stay;
      end
   end

   always @(posedge clk) begin
      if (update_ready_q) begin
         branch_q <= upd_branch;
         target_q <= upd_target;
      end
   end

   always @(posedge clk) begin
      if (alloc_read)
         write_branch_q <= branch_q;
   end

   assign upd_ready     = update_ready_q;
   assign alloc_pending = update_q;
   assign alloc_branch  = write_branch_q;
   assign alloc_target  = target_q;

   // REPLACEMENT
   // One bit per set names the next victim way and flips at every fill of the set.
   always @(posedge clk) begin
      if (rst)
         victim_q <= 256'd0;
      else if (fill_write)
         victim_q[wr_addr[12:5]] <= ~victim_q[wr_addr[12:5]];
   end

endmodule
