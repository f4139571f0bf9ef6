// Decoded-instruction cache of one DSP core.
module dic #(
   parameter LANES = 8
) (
   // Address bits [4:0], ahb_hsize and the scan inputs are not used by the RTL.
   /* verilator lint_off UNUSEDSIGNAL */

   // BUNDLE FILL
   input          fill_valid,
   output         fill_ready,
   input  [31:0]  fill_addr,
   input  [255:0] fill_data,

   // MISS REQUEST
   output         miss_valid,
   input          miss_ready,
   output [31:0]  miss_addr,

   // REDIRECT
   input          redir_valid,
   output         redir_ready,
   input  [31:0]  redir_addr,

   // TAKEN-BRANCH UPDATE
   input          upd_valid,
   output         upd_ready,
   input  [31:0]  upd_branch,
   input  [31:0]  upd_target,

   // DECODED PACKET
   output         pkt_valid,
   input          pkt_ready,
   output [31:0]  pkt_addr,
   output [7:0]   pkt_slot_valid,
   output [511:0] pkt_data,

   // AHB-LITE SLAVE
   input          ahb_hsel,
   input  [11:0]  ahb_haddr,
   input  [1:0]   ahb_htrans,
   input          ahb_hwrite,
   input  [2:0]   ahb_hsize,
   input  [31:0]  ahb_hwdata,
   input          ahb_hready,
   output         ahb_hreadyout,
   output         ahb_hresp,
   output [31:0]  ahb_hrdata,

   // CLOCKS, RESETS AND TEST
   input          clk,
   input          rst_n,
   input          hclk,
   input          hresetn,
   input          scan_en,
   input          test_mode,
   input  [7:0]   scan_in,
   output [7:0]   scan_out
   /* verilator lint_on UNUSEDSIGNAL */
);

   // RESETS
   wire rst;
   wire hrst;

   dic_reset_sync u_core_reset_sync (
      .clk         (clk),
      .rst_n_async (rst_n),
      .test_mode   (test_mode),
      .rst         (rst)
   );

   dic_reset_sync u_fabric_reset_sync (
      .clk         (hclk),
      .rst_n_async (hresetn),
      .test_mode   (test_mode),
      .rst         (hrst)
   );

   // The chains are stitched after placement.
   assign scan_out = 8'd0;

   // REGISTERS AND CROSSINGS
   wire [1:0]  ctrl_value;
   wire        status_core_ready;
   wire        status_invalidate_busy;
   wire        invalidate_command;
   wire        count_read;
   wire [2:0]  count_select;
   wire        count_valid;
   wire [31:0] count_value;
   wire        ctrl_btb_enable;
   wire        ctrl_count_enable;
   wire        inv_start;
   wire        inv_done;
   wire        core_ready;
   wire        snapshot_capture;
   wire [2:0]  snapshot_index;
   wire [31:0] snapshot_value;

   dic_ahb u_ahb (
      .hclk               (hclk),
      .hrst               (hrst),
      .ahb_hsel           (ahb_hsel),
      .ahb_haddr          (ahb_haddr[11:2]),
      .ahb_htrans         (ahb_htrans),
      .ahb_hwrite         (ahb_hwrite),
      .ahb_hwdata         (ahb_hwdata[1:0]),
      .ahb_hready         (ahb_hready),
      .ahb_hreadyout      (ahb_hreadyout),
      .ahb_hresp          (ahb_hresp),
      .ahb_hrdata         (ahb_hrdata),
      .ctrl_value         (ctrl_value),
      .core_ready         (status_core_ready),
      .invalidate_busy    (status_invalidate_busy),
      .invalidate_command (invalidate_command),
      .count_read         (count_read),
      .count_select       (count_select),
      .count_valid        (count_valid),
      .count_value        (count_value)
   );

   dic_csr_sync u_csr_sync (
      .hclk                   (hclk),
      .hrst                   (hrst),
      .hresetn                (hresetn),
      .ctrl_value             (ctrl_value),
      .status_core_ready      (status_core_ready),
      .status_invalidate_busy (status_invalidate_busy),
      .invalidate_command     (invalidate_command),
      .count_read             (count_read),
      .count_select           (count_select),
      .count_valid            (count_valid),
      .count_value            (count_value),
      .clk                    (clk),
      .rst                    (rst),
      .rst_n                  (rst_n),
      .test_mode              (test_mode),
      .ctrl_btb_enable        (ctrl_btb_enable),
      .ctrl_count_enable      (ctrl_count_enable),
      .inv_start              (inv_start),
      .inv_done               (inv_done),
      .core_ready             (core_ready),
      .snapshot_capture       (snapshot_capture),
      .snapshot_index         (snapshot_index),
      .snapshot_value         (snapshot_value)
   );

   // EVENTS
   wire ev_hit;
   wire ev_miss;
   wire ev_btb_hit;
   wire ev_redirect;
   wire ev_malformed;
   wire wr_valid;
   wire wr_ready;
   wire wr_malformed;

   dic_counters u_counters (
      .clk              (clk),
      .rst              (rst),
      .count_enable     (ctrl_count_enable),
      .ev_hit           (ev_hit),
      .ev_miss          (ev_miss),
      .ev_btb_hit       (ev_btb_hit),
      .ev_redirect      (ev_redirect),
      .ev_malformed     (ev_malformed),
      .snapshot_capture (snapshot_capture),
      .snapshot_index   (snapshot_index),
      .snapshot_value   (snapshot_value)
   );

   // SWEEP
   wire       sweep_active;
   wire [7:0] sweep_index;
   wire       open;
   wire       open_next;
   wire       flush;

   dic_sweep u_sweep (
      .clk          (clk),
      .rst          (rst),
      .inv_start    (inv_start),
      .sweep_active (sweep_active),
      .sweep_index  (sweep_index),
      .open         (open),
      .open_next    (open_next),
      .flush        (flush),
      .core_ready   (core_ready),
      .inv_done     (inv_done)
   );

   // FILL
   wire [31:5]  wr_addr;
   wire [2:0]   wr_count;
   wire [511:0] wr_slots;
   wire         dec_done;
   wire [31:5]  dec_addr;

   dic_fill #(
      .LANES (LANES)
   ) u_fill (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .fill_enable  (open_next),
      .fill_valid   (fill_valid),
      .fill_ready   (fill_ready),
      .fill_addr    (fill_addr),
      .fill_data    (fill_data),
      .dec_done     (dec_done),
      .dec_addr     (dec_addr),
      .wr_valid     (wr_valid),
      .wr_ready     (wr_ready),
      .wr_addr      (wr_addr),
      .wr_count     (wr_count),
      .wr_slots     (wr_slots),
      .wr_malformed (wr_malformed)
   );

   // MISS UNIT
   wire        redirect_take;
   wire        redirect_flush;
   wire        restart_valid;
   wire [31:5] restart_addr;
   wire        restart_take;
   wire        alloc_pending;
   wire [31:5] alloc_branch;
   wire [31:5] alloc_target;
   wire        alloc_read;
   wire        alloc_write;
   wire [31:5] alloc_write_target;
   wire        wr_live;
   wire        wr_wanted;
   wire        wr_follow;
   wire        handover;
   wire        btb_hit;
   wire        wr_victim;
   wire        wr_next_way;
   wire        fill_write;
   wire        request_valid;
   wire        request_wait;
   wire [31:5] request_addr;

   dic_miss u_miss (
      .clk            (clk),
      .rst            (rst),
      .flush          (flush),
      .open           (open),
      .open_next      (open_next),
      .redir_valid    (redir_valid),
      .redir_ready    (redir_ready),
      .redir_addr     (redir_addr[31:5]),
      .redirect_take  (redirect_take),
      .redirect_flush (redirect_flush),
      .restart_valid  (restart_valid),
      .restart_addr   (restart_addr),
      .restart_take   (restart_take),
      .upd_valid      (upd_valid),
      .upd_ready      (upd_ready),
      .upd_branch     (upd_branch[31:5]),
      .upd_target     (upd_target[31:5]),
      .alloc_pending  (alloc_pending),
      .alloc_branch   (alloc_branch),
      .alloc_target   (alloc_target),
      .alloc_read     (alloc_read),
      .miss_valid     (miss_valid),
      .miss_ready     (miss_ready),
      .miss_addr      (miss_addr),
      .dec_done       (dec_done),
      .dec_addr       (dec_addr),
      .wr_valid       (wr_valid),
      .wr_ready       (wr_ready),
      .wr_addr        (wr_addr),
      .wr_live        (wr_live),
      .wr_wanted      (wr_wanted),
      .wr_follow      (wr_follow),
      .wr_victim      (wr_victim),
      .wr_next_way    (wr_next_way),
      .fill_write     (fill_write),
      .handover       (handover),
      .request_valid  (request_valid),
      .request_wait   (request_wait),
      .request_addr   (request_addr),
      .btb_hit        (btb_hit),
      .ev_miss        (ev_miss),
      .ev_redirect    (ev_redirect)
   );

   // BTB
   wire [31:5]  btb_target;
   wire [7:0]   btb_next_set;
   wire [2:0]   btb_count;
   wire         look_go;
   wire         look_valid;
   wire [31:5]  look_addr;
   wire         alloc_hit;
   wire [2:0]   alloc_count;
   wire [5:0]   btb_addr;
   wire         btb_tag_ce;
   wire         btb_tag_we;
   wire [27:0]  btb_tag_wd;
   wire [27:0]  btb_tag_rd;
   wire         btb_data_ce;
   wire         btb_data_we;
   wire [511:0] btb_data;
   wire [511:0] alloc_data;

   dic_btb u_btb (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .btb_enable      (ctrl_btb_enable),
      .flush           (flush),
      .sweep_active    (sweep_active),
      .sweep_index     (sweep_index[5:0]),
      .look_go         (look_go),
      .look_valid      (look_valid),
      .look_addr       (look_addr),
      .hit             (btb_hit),
      .target          (btb_target),
      .target_next_set (btb_next_set),
      .target_count    (btb_count),
      .alloc_write     (alloc_write),
      .alloc_hit       (alloc_hit),
      .alloc_branch    (alloc_branch),
      .alloc_target    (alloc_write_target),
      .alloc_count     (alloc_count),
      .bank_addr       (btb_addr),
      .tag_ce          (btb_tag_ce),
      .tag_we          (btb_tag_we),
      .tag_wd          (btb_tag_wd),
      .tag_rd          (btb_tag_rd),
      .data_ce         (btb_data_ce),
      .data_we         (btb_data_we)
   );

   dic_ram_btb_tag u_btb_tag (
      .clk     (clk),
      .ce_in   (btb_tag_ce),
      .we_in   (btb_tag_we),
      .addr_in (btb_addr),
      .wd_in   (btb_tag_wd),
      .rd_out  (btb_tag_rd)
   );

   dic_ram_btb_data u_btb_data_lo (
      .clk     (clk),
      .ce_in   (btb_data_ce),
      .we_in   (btb_data_we),
      .addr_in (btb_addr),
      .wd_in   (alloc_data[255:0]),
      .rd_out  (btb_data[255:0])
   );

   dic_ram_btb_data u_btb_data_hi (
      .clk     (clk),
      .ce_in   (btb_data_ce),
      .we_in   (btb_data_we),
      .addr_in (btb_addr),
      .wd_in   (alloc_data[511:256]),
      .rd_out  (btb_data[511:256])
   );

   // DELIVERY
   wire [7:0]   bank_addr;
   wire [1:0]   slot_ce;
   wire         slot_we;
   wire [1:0]   tag_ce;
   wire         tag_we;
   wire [31:0]  tag_wd;
   wire [511:0] slot_rd0;
   wire [511:0] slot_rd1;
   wire [31:0]  tag_rd0;
   wire [31:0]  tag_rd1;

   dic_fetch u_fetch (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .flush              (flush),
      .sweep_active       (sweep_active),
      .sweep_index        (sweep_index),
      .redirect_take      (redirect_take),
      .redirect_flush     (redirect_flush),
      .restart_valid      (restart_valid),
      .restart_addr       (restart_addr),
      .restart_take       (restart_take),
      .wr_valid           (wr_valid),
      .wr_addr            (wr_addr),
      .wr_count           (wr_count),
      .wr_slots           (wr_slots),
      .wr_malformed       (wr_malformed),
      .wr_live            (wr_live),
      .wr_wanted          (wr_wanted),
      .wr_follow          (wr_follow),
      .wr_victim          (wr_victim),
      .wr_next_way        (wr_next_way),
      .wr_ready           (wr_ready),
      .fill_write         (fill_write),
      .handover           (handover),
      .ev_malformed       (ev_malformed),
      .request_valid      (request_valid),
      .request_wait       (request_wait),
      .request_addr       (request_addr),
      .alloc_pending      (alloc_pending),
      .alloc_target       (alloc_target),
      .alloc_read         (alloc_read),
      .alloc_write        (alloc_write),
      .alloc_hit          (alloc_hit),
      .alloc_count        (alloc_count),
      .alloc_write_target (alloc_write_target),
      .alloc_data         (alloc_data),
      .btb_hit            (btb_hit),
      .btb_target         (btb_target),
      .btb_next_set       (btb_next_set),
      .btb_count          (btb_count),
      .btb_data           (btb_data),
      .look_go            (look_go),
      .look_valid         (look_valid),
      .look_addr          (look_addr),
      .bank_addr          (bank_addr),
      .slot_ce            (slot_ce),
      .slot_we            (slot_we),
      .tag_ce             (tag_ce),
      .tag_we             (tag_we),
      .tag_wd             (tag_wd),
      .slot_rd0           (slot_rd0),
      .slot_rd1           (slot_rd1),
      .tag_rd0            (tag_rd0),
      .tag_rd1            (tag_rd1),
      .pkt_valid          (pkt_valid),
      .pkt_ready          (pkt_ready),
      .pkt_addr           (pkt_addr),
      .pkt_slot_valid     (pkt_slot_valid),
      .pkt_data           (pkt_data),
      .ev_hit             (ev_hit),
      .ev_btb_hit         (ev_btb_hit)
   );

   // TAG BANKS
   dic_ram_tag u_tag_w0 (
      .clk     (clk),
      .ce_in   (tag_ce[0]),
      .we_in   (tag_we),
      .addr_in (bank_addr),
      .wd_in   (tag_wd),
      .rd_out  (tag_rd0)
   );

   dic_ram_tag u_tag_w1 (
      .clk     (clk),
      .ce_in   (tag_ce[1]),
      .we_in   (tag_we),
      .addr_in (bank_addr),
      .wd_in   (tag_wd),
      .rd_out  (tag_rd1)
   );

   // SLOT BANKS
   dic_ram_slot u_slot_w0_s0 (
      .clk     (clk),
      .ce_in   (slot_ce[0]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[63:0]),
      .rd_out  (slot_rd0[63:0])
   );

   dic_ram_slot u_slot_w0_s1 (
      .clk     (clk),
      .ce_in   (slot_ce[0]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[127:64]),
      .rd_out  (slot_rd0[127:64])
   );

   dic_ram_slot u_slot_w0_s2 (
      .clk     (clk),
      .ce_in   (slot_ce[0]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[191:128]),
      .rd_out  (slot_rd0[191:128])
   );

   dic_ram_slot u_slot_w0_s3 (
      .clk     (clk),
      .ce_in   (slot_ce[0]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[255:192]),
      .rd_out  (slot_rd0[255:192])
   );

   dic_ram_slot u_slot_w0_s4 (
      .clk     (clk),
      .ce_in   (slot_ce[0]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[319:256]),
      .rd_out  (slot_rd0[319:256])
   );

   dic_ram_slot u_slot_w0_s5 (
      .clk     (clk),
      .ce_in   (slot_ce[0]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[383:320]),
      .rd_out  (slot_rd0[383:320])
   );

   dic_ram_slot u_slot_w0_s6 (
      .clk     (clk),
      .ce_in   (slot_ce[0]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[447:384]),
      .rd_out  (slot_rd0[447:384])
   );

   dic_ram_slot u_slot_w0_s7 (
      .clk     (clk),
      .ce_in   (slot_ce[0]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[511:448]),
      .rd_out  (slot_rd0[511:448])
   );

   dic_ram_slot u_slot_w1_s0 (
      .clk     (clk),
      .ce_in   (slot_ce[1]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[63:0]),
      .rd_out  (slot_rd1[63:0])
   );

   dic_ram_slot u_slot_w1_s1 (
      .clk     (clk),
      .ce_in   (slot_ce[1]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[127:64]),
      .rd_out  (slot_rd1[127:64])
   );

   dic_ram_slot u_slot_w1_s2 (
      .clk     (clk),
      .ce_in   (slot_ce[1]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[191:128]),
      .rd_out  (slot_rd1[191:128])
   );

   dic_ram_slot u_slot_w1_s3 (
      .clk     (clk),
      .ce_in   (slot_ce[1]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[255:192]),
      .rd_out  (slot_rd1[255:192])
   );

   dic_ram_slot u_slot_w1_s4 (
      .clk     (clk),
      .ce_in   (slot_ce[1]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[319:256]),
      .rd_out  (slot_rd1[319:256])
   );

   dic_ram_slot u_slot_w1_s5 (
      .clk     (clk),
      .ce_in   (slot_ce[1]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[383:320]),
      .rd_out  (slot_rd1[383:320])
   );

   dic_ram_slot u_slot_w1_s6 (
      .clk     (clk),
      .ce_in   (slot_ce[1]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[447:384]),
      .rd_out  (slot_rd1[447:384])
   );

   dic_ram_slot u_slot_w1_s7 (
      .clk     (clk),
      .ce_in   (slot_ce[1]),
      .we_in   (slot_we),
      .addr_in (bank_addr),
      .wd_in   (wr_slots[511:448]),
      .rd_out  (slot_rd1[511:448])
   );

endmodule
