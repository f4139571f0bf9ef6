--- a/tb/dic_tb.sv
+++ b/tb/dic_tb.sv
@@ -361,6 +361,28 @@
    longint malformed_low = 0;
    longint malformed_high = 0;
 
+   // EVENTS TAKEN BY COUNTER READS
+   // A read clears the counter that it reads, so for each counter the bench bounds the events that its
+   // reads have taken since the core reset. Index 0 is HITS and 4 is MALFORMED.
+   longint taken_low [5] = '{default: 0};
+   longint taken_high [5] = '{default: 0};
+   longint read_sum [5] = '{default: 0};
+   int read_count [5] = '{default: 0};
+   longint reset_left [5] = '{default: 0}; // events that a read across a core reset may still return
+   int core_reset_falls = 0;
+   longint core_reset_cycle = 0;            // last cycle in core reset or its sweep
+   longint malformed_seen = 0;
+   longint malformed_fills [$];             // malformed fills that may still be in the fill write stage
+   longint restart_cycle = 0;               // last redirect, reset or sweep
+
+   typedef struct {
+      int id;
+      int index;
+      longint low;
+      int falls;
+      bit near_reset;
+   } counter_read_t;
+
    // CORE DOMAIN STATE SEEN AT THE PORTS
    localparam int CORE_RESET = 0;
    localparam int CORE_SWEEP = 1;
@@ -517,6 +539,39 @@
       redirects_high = 0;
       malformed_low = 0;
       malformed_high = 0;
+      for (int k = 0; k < 5; k++) begin
+         taken_low[k] = 0;
+         taken_high[k] = 0;
+         read_sum[k] = 0;
+         read_count[k] = 0;
+      end
+   endfunction
+
+   function automatic longint events_low(input int index);
+      case (index)
+         0: return hits_low;
+         1: return misses_low;
+         2: return btb_low;
+         3: return redirects_low;
+         default: return malformed_low - longint'(malformed_fills.size());
+      endcase
+   endfunction
+
+   function automatic longint events_high(input int index);
+      case (index)
+         0: return hits_high;
+         1: return misses_high;
+         2: return btb_high;
+         3: return redirects_high;
+         default: return malformed_high;
+      endcase
+   endfunction
+
+   // Events in a counter at rest, exact while counting has not changed.
+   function automatic longint events_left(input logic [11:0] address);
+      int index;
+      index = int'((address - REG_HITS) >> 2);
+      return events_low(index) - taken_high[index];
    endfunction
 
    function automatic bit legal_successor(input logic [31:0] previous, input logic [31:0] address);
@@ -1450,14 +1505,118 @@
       unrequested_percent = saved_unrequested;
    endtask
 
-   task automatic check_counter(input logic [11:0] address, input longint low, input longint high, input string name);
-      logic [31:0] data;
-      int id;
+   // COUNTER READS
+   always @(negedge rst_n) begin
+      core_reset_falls++;
+      for (int k = 0; k < 5; k++)
+         reset_left[k] = events_high(k) - taken_low[k];
+   end
+
+   always @(posedge clk)
+      if (rst_n !== 1'b1 || core_state == CORE_RESET || core_state == CORE_SWEEP)
+         core_reset_cycle = cycle;
+
+   // A malformed bundle is added when it leaves the fill write stage, within 16 cycles of its fill unless a
+   // redirect, a reset or a sweep comes in between. The bench counts it at the fill, so it is certain only 16
+   // cycles after the later of its fill and the last restart.
+   always @(posedge clk) begin
+      if (redir_valid === 1'b1 && redir_ready === 1'b1 || rst_n !== 1'b1 || core_state != CORE_RUN)
+         restart_cycle = cycle;
+      if (malformed_low < malformed_seen) begin
+         malformed_fills.delete();
+         malformed_seen = malformed_low;
+      end
+      while (malformed_seen < malformed_low) begin
+         malformed_fills.push_back(cycle);
+         malformed_seen++;
+      end
+      while (malformed_fills.size() != 0 && cycle - malformed_fills[0] > 17 && cycle - restart_cycle > 17)
+         void'(malformed_fills.pop_front());
+   end
+
+   // core_ready reaches the fabric a few cycles after the sweep ends
+   function automatic bit near_core_reset();
+      return rst_n !== 1'b1 || core_state == CORE_RESET || core_state == CORE_SWEEP || cycle - core_reset_cycle <= 16;
+   endfunction
+
+   function automatic counter_read_t issue_counter_read(input logic [11:0] address);
+      counter_read_t read;
+      read.index = int'((address - REG_HITS) >> 2);
+      read.low = events_low(read.index);
+      read.falls = core_reset_falls;
+      read.near_reset = near_core_reset();
+      read.id = ahb_issue(1'b0, address, '0);
+      return read;
+   endfunction
+
+   // The capture falls between the issue and the end of the access, so the events that the bench counted at
+   // those two points bound it. The value is what the capture took beyond the previous one. A read answered at
+   // once with zero near a core reset found core_ready low and took nothing. A read abandoned by a fabric reset
+   // may have been captured up to the third core edge after hresetn fell.
+   task automatic finish_counter_read(input counter_read_t read, input string name, output logic [31:0] value,
+                                      output int waits, output bit taken);
+      int k;
+      longint low;
+      longint high;
+      k = read.index;
+      ahb_wait(read.id, value, waits);
+      taken = 1'b0;
+      if (ahb_aborted[read.id]) begin
+         cycles(4);
+         if (events_high(k) > taken_high[k])
+            taken_high[k] = events_high(k);
+         return;
+      end
+      if ($isunknown(value)) begin
+         fail($sformatf("%s reads %h", name, value));
+         return;
+      end
+      if (read.falls != core_reset_falls) begin
+         if (longint'(value) > reset_left[k])
+            fail($sformatf("%s reads %0d across a core reset, at most %0d events since its previous read", name,
+                           value, reset_left[k]));
+         return;
+      end
+      if ((read.near_reset || near_core_reset()) && value == 32'h0 && waits <= 1)
+         return;
+      low = read.low - taken_high[k] > 0 ? read.low - taken_high[k] : 0;
+      high = events_high(k) - taken_low[k];
+      if (longint'(value) < low || longint'(value) > high) begin
+         if (low == high)
+            fail($sformatf("%s reads %0d, the bench counts %0d events since its previous read", name, value, low));
+         else
+            fail($sformatf("%s reads %0d, the bench counts %0d to %0d events since its previous read", name, value,
+                           low, high));
+         taken_low[k] = read.low;
+         taken_high[k] = events_high(k);
+      end else begin
+         taken_low[k] = taken_low[k] + longint'(value) > read.low ? taken_low[k] + longint'(value) : read.low;
+         taken_high[k] = taken_high[k] + longint'(value) < events_high(k) ? taken_high[k] + longint'(value)
+                                                                           : events_high(k);
+      end
+      read_sum[k] += longint'(value);
+      read_count[k]++;
+      taken = 1'b1;
+   endtask
+
+   task automatic read_counter(input logic [11:0] address, input string name, output logic [31:0] value);
+      counter_read_t read;
       int waits;
-      id = ahb_issue(1'b0, address, '0);
-      ahb_wait(id, data, waits);
-      if (longint'(data) < low || longint'(data) > high)
-         fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, low, high));
+      bit taken;
+      read = issue_counter_read(address);
+      finish_counter_read(read, name, value, waits, taken);
+   endtask
+
+   task automatic expect_counter(input logic [11:0] address, input longint expected, input string name);
+      logic [31:0] value;
+      read_counter(address, name, value);
+      if (longint'(value) != expected)
+         fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
+   endtask
+
+   task automatic check_counter(input logic [11:0] address, input string name);
+      logic [31:0] value;
+      read_counter(address, name, value);
    endtask
 
    // Stops the core ports, reads every counter and lets traffic go on.
@@ -1493,11 +1652,11 @@
          end
       end
       cycles(12);
-      check_counter(REG_HITS, hits_low, hits_high, {where, " HITS"});
-      check_counter(REG_MISSES, misses_low, misses_high, {where, " MISSES"});
-      check_counter(REG_BTB_HITS, btb_low, btb_high, {where, " BTB_HITS"});
-      check_counter(REG_REDIRECTS, redirects_low, redirects_high, {where, " REDIRECTS"});
-      check_counter(REG_MALFORMED, malformed_low, malformed_high, {where, " MALFORMED"});
+      check_counter(REG_HITS, {where, " HITS"});
+      check_counter(REG_MISSES, {where, " MISSES"});
+      check_counter(REG_BTB_HITS, {where, " BTB_HITS"});
+      check_counter(REG_REDIRECTS, {where, " REDIRECTS"});
+      check_counter(REG_MALFORMED, {where, " MALFORMED"});
       $display("counters %s: HITS %0d MISSES %0d BTB_HITS %0d REDIRECTS %0d MALFORMED %0d", where,
                hits_high, misses_high, btb_high, redirects_high, malformed_high);
       force_pkt_ready = saved_force;
@@ -1508,25 +1667,15 @@
       l1_hold = saved_hold;
    endtask
 
-   // Reads a counter while traffic runs; the value lies between the count
-   // some cycles before the read and the count at its end.
+   // Reads a counter while traffic runs.
    task automatic check_counter_live(input logic [11:0] address, input string name);
-      logic [31:0] data;
-      int id;
+      counter_read_t read;
+      logic [31:0] value;
       int waits;
-      longint low;
-      low = address == REG_HITS ? hits_low : address == REG_MISSES ? misses_low : address == REG_BTB_HITS ? btb_low
-          : address == REG_REDIRECTS ? redirects_low : malformed_low;
-      id = ahb_issue(1'b0, address, '0);
-      ahb_wait(id, data, waits);
-      if (ahb_aborted[id] || core_state != CORE_RUN)
-         return;
-      if (longint'(data) + 16 < low
-          || longint'(data) > (address == REG_HITS ? hits_high : address == REG_MISSES ? misses_high
-                             : address == REG_BTB_HITS ? btb_high : address == REG_REDIRECTS ? redirects_high
-                             : malformed_high))
-         fail($sformatf("%s reads %0d while traffic runs, bench counts %0d", name, data, low));
-      if (waits == 0)
+      bit taken;
+      read = issue_counter_read(address);
+      finish_counter_read(read, {name, " while traffic runs"}, value, waits, taken);
+      if (taken && waits == 0)
          fail($sformatf("%s read took no wait state", name));
    endtask
 
@@ -2533,8 +2682,9 @@
       longint issued;
       longint earlier;
       longint count;
-      longint btb_before_low;
-      longint btb_before_high;
+      logic [31:0] value;
+      longint accepted;
+      longint limit;
       self_loop = entry[ENTRY_SELF_LOOP];
       run_program(self_loop, 3000);
       redirect(self_loop);
@@ -2560,13 +2710,17 @@
          $display("update of %h given up, sweep %0d cycles after the command was issued", branch, sweep_start - issued);
       drain_old_answers();
 
-      btb_before_low = btb_low;
-      btb_before_high = btb_high;
+      // the stream resumed after the sweep may still hit until the branch's redirect
+      check_counter(REG_BTB_HITS, "BTB_HITS before the branch");
       follower.delete(branch);
-      run_program(branch, 3000);
+      redirect_accepted(branch, accepted);
+      limit = btb_high - taken_low[2];
+      wait_parked(3000);
       if (!follower.exists(branch) || follower[branch] != branch + 32'h20)
          fail($sformatf("branch %h is not followed by %h after the sweep", branch, branch + 32'h20));
-      check_counter(REG_BTB_HITS, btb_before_low, btb_before_high, "BTB_HITS after the sweep");
+      read_counter(REG_BTB_HITS, "BTB_HITS after the sweep", value);
+      if (longint'(value) > limit)
+         fail($sformatf("BTB_HITS reads %0d after the sweep, %0d of them before the branch", value, limit));
    endtask
 
    task automatic test_invalidate();
@@ -2686,7 +2840,8 @@
       int waits;
       logic [31:0] data;
       realtime fall;
-      longint hits_before;
+      counter_read_t read;
+      bit taken;
       start();
       mixed_traffic();
 
@@ -2695,10 +2850,9 @@
          cycles(600 + 97 * trial);
 
          // a counter read in its wait states when the core reset comes
-         id = ahb_issue(1'b0, REG_HITS, '0);
-         while (!(data_busy && data_phase.id == id) && !ahb_done.exists(id))
+         read = issue_counter_read(REG_HITS);
+         while (!(data_busy && data_phase.id == read.id) && !ahb_done.exists(read.id))
             @(htick);
-         hits_before = hits_high;
          if (trial == 1) begin
             // the core clock stops first, so only the reset path can answer
             @(negedge clk);
@@ -2710,11 +2864,9 @@
             rst_n = 1'b0;
          end
          fall = $realtime;
-         ahb_wait(id, data, waits);
+         finish_counter_read(read, "HITS across the core reset", data, waits, taken);
          if ($realtime - fall > hclk_period * 6)
             fail($sformatf("counter read waited %0t after the core reset", $realtime - fall));
-         if (longint'(data) > hits_before)
-            fail($sformatf("counter read across the core reset gave %0d, more than %0d", data, hits_before));
 
          // while the core domain is in reset
          hcycles(2);
@@ -2742,14 +2894,19 @@
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
 
+         // a counter read in the first cycle after the core reset ends finds core_ready low
+         repeat (2) @(posedge clk);
+         id = ahb_issue(1'b0, REG_REDIRECTS, '0);
+         ahb_wait(id, data, waits);
+         if (data !== 32'h0 || waits > 1)
+            fail($sformatf("counter read in the first cycle after the core reset gave %h after %0d wait states",
+                           data, waits));
+
          // status polled through the sweep, then a counter read at once
          data = '0;
          while (data[0] !== 1'b1)
             ahb_read(REG_STATUS, data);
-         id = ahb_issue(1'b0, REG_HITS, '0);
-         ahb_wait(id, data, waits);
-         if (longint'(data) > hits_high)
-            fail($sformatf("HITS reads %0d right after the core reset, bench counts %0d", data, hits_high));
+         read_counter(REG_HITS, "HITS right after the core reset", data);
          wait_core_run(100);
          hold_inputs_in_reset = 1'b0;
          if (reset_entry_check)
@@ -2760,6 +2917,8 @@
          mixed_traffic();
          cycles(800);
          check_counters($sformatf("core reset %0d", trial));
+         cycles(400);
+         check_counters($sformatf("core reset %0d, read again", trial));
       end
 
       // two requests outstanding and a fill presented when rst_n falls
@@ -2820,6 +2979,8 @@
       int waits;
       logic [31:0] data;
       logic [31:0] status;
+      counter_read_t read;
+      bit taken;
       start();
       mixed_traffic();
       redirect(entry[ENTRY_MAIN]);
@@ -2828,15 +2989,15 @@
       // counting and prediction off, then a fabric reset with a counter read waiting
       set_ctrl(2'b00);
       cycles(300);
-      id = ahb_issue(1'b0, REG_HITS, '0);
-      while (!(data_busy && data_phase.id == id) && !ahb_done.exists(id))
+      read = issue_counter_read(REG_HITS);
+      while (!(data_busy && data_phase.id == read.id) && !ahb_done.exists(read.id))
          @(htick);
       @(negedge hclk);
       hresetn = 1'b0;
       btb_enable_state = 2;
       count_enable_state = 2;
-      ahb_wait(id, data, waits);
-      if (!ahb_aborted[id])
+      finish_counter_read(read, "HITS across the fabric reset", data, waits, taken);
+      if (!ahb_aborted[read.id])
          fail("the counter read was not abandoned by the fabric reset");
       hcycles(6);
 
@@ -2879,6 +3040,15 @@
       redirect(entry[ENTRY_MAIN]);
       cycles(800);
       check_counters("fabric reset and invalidation");
+
+      // a counter read as the first access after a fabric reset, with traffic running
+      @(negedge hclk);
+      hresetn = 1'b0;
+      hcycles(5);
+      release_fabric_reset();
+      read_counter(REG_HITS, "HITS in the first access after the fabric reset", data);
+      cycles(400);
+      check_counters("fabric reset and a counter read");
       report_latency();
    endtask
 
@@ -3162,20 +3332,22 @@
       end
 
       // offered again unrequested, none of them counts as malformed
-      ahb_read(REG_MALFORMED, count_start);
+      read_counter(REG_MALFORMED, "MALFORMED before the unrequested fills", count_start);
       foreach (items[k])
          extra_fills.push_back(items[k]);
       wait_extra_fills();
-      ahb_read(REG_MALFORMED, count_end);
-      if (count_end != count_start)
-         fail($sformatf("MALFORMED went from %0d to %0d over %0d well-formed bundles", count_start, count_end, items.size()));
+      cycles(16);
+      read_counter(REG_MALFORMED, "MALFORMED after the well-formed fills", count_end);
+      if (count_end != 32'h0)
+         fail($sformatf("MALFORMED reads %0d after %0d well-formed bundles", count_end, items.size()));
 
       // the first gallery bundle, with a tail-length field of 6, does
       extra_fills.push_back(gallery);
       wait_extra_fills();
-      ahb_read(REG_MALFORMED, count_end);
-      if (count_end != count_start + 1)
-         fail($sformatf("MALFORMED went from %0d to %0d over one malformed bundle", count_start, count_end));
+      cycles(16);
+      read_counter(REG_MALFORMED, "MALFORMED after one malformed fill", count_end);
+      if (count_end != 32'h1)
+         fail($sformatf("MALFORMED reads %0d after one malformed bundle", count_end));
       check_counters("long operations");
       report_latency();
    endtask
@@ -4012,6 +4184,60 @@
    endtask
 
    // A run that reaches the top of the address space requests on from address 0.
+   // The same with one place held by a request ahead of the run, whose answer frees it while the run waits,
+   // so that the run's last request takes a lower place than the others.
+   task automatic held_requests_out_of_order();
+      logic [31:0] ahead;
+      logic [31:0] run;
+      longint accepted;
+      int waited;
+      int sent;
+      ahead = next_run();
+      run = next_run();
+      l1_hold = 1'b1;
+      miss_ready_percent = 0;
+      redirect_accepted(ahead, accepted);
+      cycles(20);
+      request_log.delete();
+      log_requests = 1'b1;
+      redirect_accepted(run, accepted);
+      cycles(40);
+
+      // one request leaves, and its answer frees its place
+      miss_ready_percent = 100;
+      cycles(1);
+      miss_ready_percent = 0;
+      wait_request(ahead, 1, 50);
+      l1_pass[ahead] = 1'b1;
+      waited = 0;
+      while (live.exists(ahead)) begin
+         cycles(1);
+         waited++;
+         if (waited > 200) begin
+            fail($sformatf("the fill of %h was not accepted while the run waited", ahead));
+            finish_run();
+         end
+      end
+      cycles(20);
+      l1_pass.delete();
+      l1_hold = 1'b0;
+      miss_ready_percent = 100;
+      wait_delivered(run + 32'h20 * (REQUEST_TABLE + 4), accepted, 2000);
+      run_program(entry[ENTRY_SINGLES], 2000);
+      drain_l1(400);
+      log_requests = 1'b0;
+      sent = 0;
+      foreach (request_log[k])
+         if (request_log[k] - run < 32'h20 * REQUEST_TABLE) begin
+            if (request_log[k] != run + 32'h20 * sent)
+               fail($sformatf("request %0d of the run after a place freed is %h, %h expected", sent, request_log[k],
+                              run + 32'h20 * sent));
+            sent++;
+         end
+      if (sent != REQUEST_TABLE)
+         fail($sformatf("%0d requests of the run from %h after a place freed, %0d expected", sent, run, REQUEST_TABLE));
+   endtask
+
    task automatic run_across_wrap();
       int requests;
       requests = requests_of(32'h0);
@@ -4315,6 +4541,7 @@
       handover_after_stall();
       held_requests(1'b0);
       held_requests(1'b1);
+      held_requests_out_of_order();
       run_across_wrap();
       run_under_pressure();
       fills_in_warm_stream();
@@ -4640,6 +4867,526 @@
       report_latency();
    endtask
 
+   // COUNTER READ CASES
+   // A redirect to a resident packet, with pkt_ready and miss_ready held low, is one event on REDIRECTS alone.
+   logic [31:0] event_target = '0;
+   bit background_counter_reads = 1'b0;
+
+   function automatic string counter_name(input logic [11:0] address);
+      case (address)
+         REG_HITS: return "HITS";
+         REG_MISSES: return "MISSES";
+         REG_BTB_HITS: return "BTB_HITS";
+         REG_REDIRECTS: return "REDIRECTS";
+         default: return "MALFORMED";
+      endcase
+   endfunction
+
+   task automatic hold_core_ports();
+      pkt_ready_percent = 0;
+      miss_ready_percent = 0;
+      unrequested_percent = 0;
+   endtask
+
+   task automatic wait_redirects();
+      int waited;
+      waited = 0;
+      while (test_redirects.size() != 0 || redirect_presented) begin
+         cycles(1);
+         waited++;
+         if (waited > 200) begin
+            fail("test redirects not accepted within 200 cycles");
+            finish_run();
+         end
+      end
+   endtask
+
+   // The front end runs a short program to its end, so that every counter is at rest.
+   task automatic come_to_rest();
+      ideal_traffic();
+      run_program(event_target, 3000);
+   endtask
+
+   // Sampled at a rising edge, a request that has reached count_request but not the first flop of its
+   // synchroniser is captured two edges later.
+`ifdef DIC_PROBE
+   function automatic bit capture_in_two();
+      return dut.u_csr_sync.count_request === 1'b1 && dut.u_csr_sync.u_count_request_sync.first_stage === 1'b0;
+   endfunction
+
+   function automatic bit capture_now();
+      return dut.u_counters.snapshot_capture === 1'b1;
+   endfunction
+`else
+   function automatic bit capture_in_two();
+      return 1'b0;
+   endfunction
+
+   function automatic bit capture_now();
+      return 1'b0;
+   endfunction
+`endif
+
+   // EVENT AT THE CAPTURE EDGE
+   // One redirect at each core cycle from the issue of a REDIRECTS read on. The capture falls inside that span,
+   // so the redirect goes to the read in the first trials and to the next read in the last ones, never to both.
+   task automatic redirect_sweep();
+      counter_read_t read;
+      logic [31:0] first;
+      logic [31:0] second;
+      int waits;
+      bit taken;
+      int to_read;
+      int to_next;
+      to_read = 0;
+      to_next = 0;
+      for (int offset = 0; offset < 24; offset++) begin
+         hold_core_ports();
+         read = issue_counter_read(REG_REDIRECTS);
+         cycles(offset);
+         redirect(event_target);
+         finish_counter_read(read, $sformatf("REDIRECTS with a redirect %0d cycles into the read", offset), first,
+                             waits, taken);
+         wait_redirects();
+         cycles(4);
+         read_counter(REG_REDIRECTS, "REDIRECTS after the redirect", second);
+         if (first + second != 32'h1)
+            fail($sformatf("redirect %0d cycles into a read gave REDIRECTS %0d and then %0d, one event in all", offset,
+                           first, second));
+         if (first == 32'h1)
+            to_read++;
+         else
+            to_next++;
+      end
+      $display("redirect sweep: %0d redirects went to the read they fell in, %0d to the next one", to_read, to_next);
+      if (to_read == 0 || to_next == 0)
+         fail($sformatf("the redirect sweep fell on one side of every capture (%0d before, %0d after)", to_read,
+                        to_next));
+   endtask
+
+   // The burst ends with a redirect accepted two edges before the capture, and the extra redirect is accepted
+   // delay edges later, so that its event is added at the capture's edge or after it. The probe only times the
+   // redirects, and the read data give the verdict.
+   task automatic redirects_at_capture(input bit burst, input bit extra, input int delay);
+      counter_read_t read;
+      logic [31:0] first;
+      logic [31:0] second;
+      longint start_count;
+      longint pending;
+      longint sent;
+      string what;
+      int waits;
+      int waited;
+      int edges;
+      bit taken;
+      what = burst ? "a burst ending two edges before the capture" : "no burst";
+      if (extra && delay == 0)
+         what = {what, ", one redirect at the edge before it"};
+      else if (extra)
+         what = {what, ", one redirect at its edge"};
+      hold_core_ports();
+      pending = events_left(REG_REDIRECTS);
+      start_count = redirects_low;
+      if (burst)
+         redirect(event_target);
+      read = issue_counter_read(REG_REDIRECTS);
+      waited = 0;
+      @(posedge clk);
+      while (!capture_in_two()) begin
+         if (burst && test_redirects.size() == 0)
+            redirect(event_target);
+         @(posedge clk);
+         waited++;
+         if (waited > 200) begin
+            fail("the probe saw no counter request");
+            finish_run();
+         end
+      end
+      edges = 0;
+      repeat (delay) begin
+         @(posedge clk);
+         edges++;
+      end
+      if (extra)
+         redirect(event_target);
+      while (!capture_now() && edges < 8) begin
+         @(posedge clk);
+         edges++;
+      end
+      if (edges != 2)
+         fail($sformatf("the probe saw the capture %0d edges after the request, 2 expected", edges));
+      finish_counter_read(read, {"REDIRECTS, ", what}, first, waits, taken);
+      wait_redirects();
+      cycles(4);
+      sent = redirects_low - start_count;
+      check_counter(REG_HITS, "HITS between the two reads");
+      read_counter(REG_REDIRECTS, {"REDIRECTS after a read with ", what}, second);
+      if (longint'(first) != pending + sent - longint'(extra) || second != 32'(extra))
+         fail($sformatf("%s: REDIRECTS read %0d and then %0d, expected %0d and %0d", what, first, second,
+                        pending + sent - longint'(extra), extra));
+   endtask
+
+   task automatic test_counter_edge();
+      start();
+      ideal_traffic();
+      event_target = entry[ENTRY_SELF_LOOP];
+      run_program(event_target, 3000);
+      check_counters("capture edge, start");
+      redirect_sweep();
+      come_to_rest();
+      if (probe) begin
+         redirects_at_capture(1'b1, 1'b0, 0);
+         redirects_at_capture(1'b1, 1'b1, 0);
+         redirects_at_capture(1'b1, 1'b1, 1);
+         redirects_at_capture(1'b0, 1'b1, 0);
+         redirects_at_capture(1'b0, 1'b1, 1);
+         come_to_rest();
+      end
+      check_counters("capture edge");
+      report_latency();
+   endtask
+
+   // READS IN TURN
+   task automatic test_counter_reads();
+      counter_read_t first;
+      counter_read_t second;
+      counter_read_t reads [5];
+      logic [31:0] value;
+      longint expected [5];
+      int order;
+      int waits;
+      bit taken;
+      start();
+      ideal_traffic();
+      event_target = entry[ENTRY_SELF_LOOP];
+
+      // two reads of one counter back to back, at rest
+      run_program(entry[ENTRY_CHAIN], 6000);
+      expected[0] = events_left(REG_HITS);
+      first = issue_counter_read(REG_HITS);
+      second = issue_counter_read(REG_HITS);
+      finish_counter_read(first, "HITS, first of two reads back to back", value, waits, taken);
+      if (value != 32'(expected[0]))
+         fail($sformatf("first of two HITS reads back to back reads %0d, expected %0d", value, expected[0]));
+      finish_counter_read(second, "HITS, second of two reads back to back", value, waits, taken);
+      if (value != 32'h0)
+         fail($sformatf("second of two HITS reads back to back reads %0d at rest, expected 0", value));
+
+      // and with a packet accepted in nearly every cycle of both reads
+      redirect(entry[ENTRY_CHAIN]);
+      cycles(40);
+      first = issue_counter_read(REG_HITS);
+      second = issue_counter_read(REG_HITS);
+      finish_counter_read(first, "HITS, first of two reads back to back in a stream", value, waits, taken);
+      finish_counter_read(second, "HITS, second of two reads back to back in a stream", value, waits, taken);
+      $display("second HITS read back to back in a stream: %0d", value);
+      wait_parked(6000);
+      check_counters("two reads back to back");
+
+      // reads of different counters in turn, each clearing only its own
+      run_program(entry[ENTRY_GALLERY], 4000);
+      expect_counter(REG_HITS, events_left(REG_HITS), "HITS after the gallery");
+      run_program(entry[ENTRY_CHAIN], 6000);
+      expect_counter(REG_MISSES, events_left(REG_MISSES), "MISSES after a read of HITS");
+      expect_counter(REG_MALFORMED, events_left(REG_MALFORMED), "MALFORMED after reads of HITS and MISSES");
+      expect_counter(REG_HITS, events_left(REG_HITS), "HITS read again");
+      expect_counter(REG_BTB_HITS, events_left(REG_BTB_HITS), "BTB_HITS after reads of other counters");
+      for (int turn = 0; turn < 2; turn++) begin
+         run_program(entry[ENTRY_GALLERY], 4000);
+         run_program(entry[ENTRY_CHAIN], 6000);
+         for (int k = 0; k < 5; k++) begin
+            order = turn == 0 ? k : 4 - k;
+            expected[order] = events_left(REG_HITS + 12'h4 * order);
+            reads[order] = issue_counter_read(REG_HITS + 12'h4 * order);
+         end
+         for (int k = 0; k < 5; k++) begin
+            order = turn == 0 ? k : 4 - k;
+            finish_counter_read(reads[order], {counter_name(REG_HITS + 12'h4 * order), " in five reads back to back"},
+                                value, waits, taken);
+            if (value != 32'(expected[order]))
+               fail($sformatf("%s reads %0d in five reads back to back, expected %0d",
+                              counter_name(REG_HITS + 12'h4 * order), value, expected[order]));
+         end
+      end
+
+      // a read while CTRL.count_enable is clear, with misses before and after counting stops
+      invalidate();
+      drain_old_answers();
+      run_program(entry[ENTRY_CHAIN], 6000);
+      expected[0] = events_left(REG_HITS);
+      expected[1] = events_left(REG_MISSES);
+      $display("counting stops with HITS %0d and MISSES %0d since their previous reads", expected[0], expected[1]);
+      set_ctrl(2'b01);
+      expect_counter(REG_HITS, expected[0], "HITS with counting off, events before it stopped");
+      invalidate();
+      drain_old_answers();
+      run_program(entry[ENTRY_CHAIN], 6000);
+      run_program(entry[ENTRY_GALLERY], 4000);
+      expect_counter(REG_HITS, 0, "HITS read again with counting off");
+      expect_counter(REG_MISSES, expected[1], "MISSES with counting off, events before it stopped");
+      expect_counter(REG_MISSES, 0, "MISSES read again with counting off");
+      set_ctrl(2'b11);
+      run_program(entry[ENTRY_CHAIN], 6000);
+      check_counters("counting on again");
+      report_latency();
+   endtask
+
+   // RESETS DURING COUNTER READS
+   // A core reset offset core cycles into the data phase of a HITS read, with the core clock stopped first when
+   // stop_clock is set. The read is answered with zero, or with its value when that came back first. The request
+   // it may leave behind must not disturb the reads after the sweep.
+   task automatic core_reset_in_read(input int offset, input bit stop_clock, inout int zeros);
+      counter_read_t read;
+      logic [31:0] value;
+      logic [31:0] status;
+      longint expected;
+      longint sum;
+      realtime fall;
+      int id;
+      int waits;
+      int polls;
+      bit taken;
+      come_to_rest();
+      expected = events_left(REG_HITS);
+      read = issue_counter_read(REG_HITS);
+      while (!(data_busy && data_phase.id == read.id) && !ahb_done.exists(read.id))
+         @(htick);
+      repeat (offset) @(negedge clk);
+      if (stop_clock) begin
+         clk_enable = 1'b0;
+         #(clk_period * 3);
+      end
+      rst_n = 1'b0;
+      fall = $realtime;
+      finish_counter_read(read, "HITS with a core reset during the read", value, waits, taken);
+      if ($realtime - fall > hclk_period * 6)
+         fail($sformatf("counter read waited %0t after the core reset", $realtime - fall));
+      if (value != 32'h0 && value != 32'(expected))
+         fail($sformatf("HITS reads %0d with a core reset %0d cycles into the read, expected 0 or %0d", value, offset,
+                        expected));
+      if (value == 32'h0)
+         zeros++;
+
+      // in reset a read is answered at once
+      hcycles(2);
+      id = ahb_issue(1'b0, REG_MISSES, '0);
+      ahb_wait(id, value, waits);
+      if (value !== 32'h0 || waits > 1)
+         fail($sformatf("counter read in core reset gave %h after %0d wait states", value, waits));
+      if (stop_clock) begin
+         hcycles(4);
+         clk_enable = 1'b1;
+      end
+
+      // a redirect held on the port goes in at the first ready edge, the only event after the reset
+      repeat (12) @(negedge clk);
+      hold_core_ports();
+      redirect(event_target);
+      hold_inputs_in_reset = 1'b1;
+      reset_entry_check = 1'b1;
+      repeat (4) @(negedge clk);
+      rst_n = 1'b1;
+
+      // the first cycle after the core reset ends
+      repeat (2) @(posedge clk);
+      id = ahb_issue(1'b0, REG_REDIRECTS, '0);
+      ahb_wait(id, value, waits);
+      if (value !== 32'h0 || waits > 1)
+         fail($sformatf("counter read in the first cycle after the core reset gave %h after %0d wait states", value,
+                        waits));
+
+      // STATUS polled with a REDIRECTS read behind each poll, so that one read follows core_ready at once
+      sum = 0;
+      status = '0;
+      polls = 0;
+      while (status[0] !== 1'b1) begin
+         id = ahb_issue(1'b0, REG_STATUS, '0);
+         read = issue_counter_read(REG_REDIRECTS);
+         ahb_wait(id, status, waits);
+         finish_counter_read(read, "REDIRECTS behind a STATUS poll", value, waits, taken);
+         sum += longint'(value);
+         polls++;
+         if (polls > 400) begin
+            fail("core_ready never rose after the core reset");
+            finish_run();
+         end
+      end
+      if (sum != 1)
+         fail($sformatf("REDIRECTS reads up to the first cycles after core_ready rose add up to %0d, the held redirect is 1",
+                        sum));
+      wait_core_run(100);
+      hold_inputs_in_reset = 1'b0;
+      if (reset_entry_check)
+         fail("no first ready edge was seen after the core reset");
+      expect_counter(REG_REDIRECTS, 0, "REDIRECTS read again after core_ready rose");
+      expect_counter(REG_HITS, 0, "HITS after the sweep, with no packet accepted");
+      come_to_rest();
+      check_counters($sformatf("core reset %0d cycles into a read", offset));
+   endtask
+
+   // A fabric reset during a HITS read, offset core cycles into its data phase or, when timed, right after the
+   // probe saw the capture. HITS is read at rest just before, so the events that the capture may take are known.
+   // They are lost when the capture came first, and otherwise nothing is lost.
+   task automatic fabric_reset_in_read(input int offset, input bit timed, inout int lost);
+      counter_read_t read;
+      logic [31:0] value;
+      longint expected;
+      int waits;
+      int waited;
+      bit taken;
+      come_to_rest();
+      check_counter(REG_HITS, "HITS before the read");
+      come_to_rest();
+      expected = events_left(REG_HITS);
+      read = issue_counter_read(REG_HITS);
+      if (timed) begin
+         waited = 0;
+         @(posedge clk);
+         while (!capture_now()) begin
+            @(posedge clk);
+            waited++;
+            if (waited > 200) begin
+               fail("the probe saw no capture");
+               finish_run();
+            end
+         end
+      end else begin
+         while (!(data_busy && data_phase.id == read.id) && !ahb_done.exists(read.id))
+            @(htick);
+         repeat (offset) @(negedge clk);
+      end
+      @(negedge hclk);
+      hresetn = 1'b0;
+      finish_counter_read(read, "HITS with a fabric reset during the read", value, waits, taken);
+      hcycles(5);
+      release_fabric_reset();
+
+      // the first access after the fabric reset
+      read_counter(REG_HITS, "HITS in the first access after the fabric reset", value);
+      if (!ahb_aborted[read.id]) begin
+         if (timed)
+            fail("the read captured by the probe returned before the fabric reset");
+      end else if (timed && value != 32'h0) begin
+         fail($sformatf("HITS reads %0d after a fabric reset that followed the capture, which took all %0d events",
+                        value, expected));
+      end else if (value != 32'h0 && value != 32'(expected)) begin
+         fail($sformatf("HITS reads %0d after a fabric reset %0d cycles into a read, expected %0d or 0", value, offset,
+                        expected));
+      end else if (value == 32'h0) begin
+         lost++;
+      end
+
+      // every other counter keeps its events, and HITS counts on
+      come_to_rest();
+      check_counters("after a fabric reset in a read");
+   endtask
+
+   task automatic test_counter_resets();
+      logic [31:0] value;
+      int zeros;
+      int lost;
+      start();
+      ideal_traffic();
+      event_target = entry[ENTRY_SELF_LOOP];
+
+      // core reset during a read
+      zeros = 0;
+      for (int offset = 0; offset < 12; offset++)
+         core_reset_in_read(offset, 1'b0, zeros);
+      core_reset_in_read(2, 1'b1, zeros);
+      $display("core reset during a read: %0d of 13 reads answered with zero", zeros);
+      if (zeros == 0)
+         fail("no read was waiting when core_ready fell");
+
+      // fabric reset during a read
+      lost = 0;
+      for (int offset = 0; offset < 10; offset++)
+         fabric_reset_in_read(offset, 1'b0, lost);
+      $display("fabric reset during a read: the events of %0d of 10 reads were lost", lost);
+      if (probe)
+         fabric_reset_in_read(0, 1'b1, lost);
+
+      // a fabric reset with no access, then a counter read as the first access
+      come_to_rest();
+      check_counter(REG_HITS, "HITS before the fabric reset");
+      come_to_rest();
+      @(negedge hclk);
+      hresetn = 1'b0;
+      hcycles(5);
+      release_fabric_reset();
+      expect_counter(REG_HITS, events_left(REG_HITS), "HITS in the first access after the fabric reset");
+      check_counters("after the fabric reset");
+      report_latency();
+   endtask
+
+   // SUSTAINED WORKLOAD WITH COUNTER READS
+   // Reads of all five counters at random in mid-traffic, some back to back. The values of each counter and
+   // a last read at rest must add up to the events that the bench counted.
+   task automatic background_counters();
+      counter_read_t first;
+      counter_read_t second;
+      logic [11:0] first_address;
+      logic [11:0] second_address;
+      logic [31:0] value;
+      int waits;
+      bit taken;
+      while (background_counter_reads) begin
+         hcycles(pick(fabric_random, 2, 60));
+         if (!background_counter_reads)
+            break;
+         first_address = REG_HITS + 12'h4 * pick(fabric_random, 0, 4);
+         first = issue_counter_read(first_address);
+         if (chance(fabric_random, 25)) begin
+            second_address = REG_HITS + 12'h4 * pick(fabric_random, 0, 4);
+            second = issue_counter_read(second_address);
+            finish_counter_read(first, {counter_name(first_address), " read in traffic"}, value, waits, taken);
+            if (taken && waits == 0)
+               fail($sformatf("%s read in traffic took no wait state", counter_name(first_address)));
+            first_address = second_address;
+            finish_counter_read(second, {counter_name(second_address), " read in traffic behind another"}, value,
+                                waits, taken);
+         end else begin
+            finish_counter_read(first, {counter_name(first_address), " read in traffic"}, value, waits, taken);
+         end
+         if (taken && waits == 0)
+            fail($sformatf("%s read in traffic took no wait state", counter_name(first_address)));
+      end
+   endtask
+
+   task automatic test_counter_workload();
+      int reads [5];
+      start();
+      mixed_traffic();
+      background_counter_reads = 1'b1;
+      fork
+         background_counters();
+      join_none
+      redirect(entry[ENTRY_MAIN]);
+      repeat (40) begin
+         pkt_ready_percent = pkt_ready_percent == 85 ? 50 : 85;
+         cycles(150);
+      end
+      run_program(entry[ENTRY_GALLERY], 4000);
+      mixed_traffic();
+      redirect(entry[ENTRY_MAIN]);
+      cycles(3000);
+      background_counter_reads = 1'b0;
+      hcycles(200);
+      foreach (reads[k])
+         reads[k] = read_count[k];
+      check_counters("counter workload");
+      for (int k = 0; k < 5; k++) begin
+         $display("%s: %0d reads in traffic and one at rest took %0d events, the bench counts %0d",
+                  counter_name(REG_HITS + 12'h4 * k), reads[k], read_sum[k], events_low(k));
+         if (read_sum[k] != events_low(k) || events_low(k) != events_high(k))
+            fail($sformatf("%s reads add up to %0d, the bench counts %0d", counter_name(REG_HITS + 12'h4 * k),
+                           read_sum[k], events_low(k)));
+         if (reads[k] < 8)
+            fail($sformatf("%s was read only %0d times in traffic", counter_name(REG_HITS + 12'h4 * k), reads[k]));
+      end
+      report_latency();
+   endtask
+
    task automatic run_test();
       case (test_name)
          "workload": test_workload();
@@ -4665,11 +5412,19 @@
             test_request_ahead();
             test_update_during_run();
             test_btb_hit_at_restart();
+            test_counter_workload();
+            test_counter_edge();
+            test_counter_reads();
+            test_counter_resets();
          end
          "fill_sustained": test_fill_sustained();
          "request_ahead": test_request_ahead();
          "update_during_run": test_update_during_run();
          "btb_hit_at_restart": test_btb_hit_at_restart();
+         "counter_workload": test_counter_workload();
+         "counter_edge": test_counter_edge();
+         "counter_reads": test_counter_reads();
+         "counter_resets": test_counter_resets();
          default: fail($sformatf("no test named %s", test_name));
       endcase
    endtask
