--- a/rtl/dic_counters.v
+++ b/rtl/dic_counters.v
@@ -37,7 +37,16 @@
       end
    end
 
+   // CLEAR ON CAPTURE
+   // Index 4 to 7 selects MALFORMED, as in the snapshot below.
+   wire clear_hit       = snapshot_capture & (snapshot_index == 3'd0);
+   wire clear_miss      = snapshot_capture & (snapshot_index == 3'd1);
+   wire clear_btb_hit   = snapshot_capture & (snapshot_index == 3'd2);
+   wire clear_redirect  = snapshot_capture & (snapshot_index == 3'd3);
+   wire clear_malformed = snapshot_capture & snapshot_index[2];
+
    // COUNTERS
+   // A capture leaves the event of its own edge in the counter, for the next read.
    reg [31:0] hits;
    reg [31:0] misses;
    reg [31:0] btb_hits;
@@ -47,6 +56,8 @@
    always @(posedge clk) begin
       if (rst)
          hits <= 32'd0;
+      else if (clear_hit)
+         hits <= {31'd0, count_hit};
       else if (count_hit)
          hits <= hits + 32'd1;
    end
@@ -54,6 +65,8 @@
    always @(posedge clk) begin
       if (rst)
          misses <= 32'd0;
+      else if (clear_miss)
+         misses <= {31'd0, count_miss};
       else if (count_miss)
          misses <= misses + 32'd1;
    end
@@ -61,6 +74,8 @@
    always @(posedge clk) begin
       if (rst)
          btb_hits <= 32'd0;
+      else if (clear_btb_hit)
+         btb_hits <= {31'd0, count_btb_hit};
       else if (count_btb_hit)
          btb_hits <= btb_hits + 32'd1;
    end
@@ -68,6 +83,8 @@
    always @(posedge clk) begin
       if (rst)
          redirects <= 32'd0;
+      else if (clear_redirect)
+         redirects <= {31'd0, count_redirect};
       else if (count_redirect)
          redirects <= redirects + 32'd1;
    end
@@ -75,6 +92,8 @@
    always @(posedge clk) begin
       if (rst)
          malformed <= 32'd0;
+      else if (clear_malformed)
+         malformed <= {31'd0, count_malformed};
       else if (count_malformed)
          malformed <= malformed + 32'd1;
    end
