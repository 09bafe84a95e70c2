// DFS radar detector: channelizer, detector, pulse merger, template matcher and register block.
module dfs #(
  parameter int TAPS = 8
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,

  // SAMPLE PORTS
  input  logic        rx0_valid,
  input  logic [11:0] rx0_i,
  input  logic [11:0] rx0_q,
  input  logic        rx1_valid,
  input  logic [11:0] rx1_i,
  input  logic [11:0] rx1_q,

  // EVENT PORT AND INTERRUPT
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,
  output logic        irq,

  // AXI4-LITE SLAVE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // SCAN
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int COUNT_WIDTH = $clog2(2 * TAPS + 1);

  // Protection bits and the byte offset within a word are ignored, and the scan chains are
  // stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  unused_axi;
  logic [15:0] unused_scan;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_axi  = {s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0]};
  assign unused_scan = scan_in;
  assign scan_out    = '0;

  // RESETS
  logic reset;
  logic fabric_reset;

  dfs_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset     (reset)
  );

  dfs_reset_sync u_fabric_reset_sync (
    .clk       (aclk),
    .reset_n_in(aresetn),
    .reset     (fabric_reset)
  );

  // CONFIGURATION
  logic [1:0]       cfg_stream_enable;
  logic [7:0]       cfg_det_factor;
  logic [2:0]       cfg_det_smooth;
  logic [3:0]       cfg_det_floor;
  logic [15:0]      cfg_det_learn;
  logic [9:0]       cfg_det_max_active;
  logic [11:0]      cfg_max_width;
  logic [7:0]       tpl_enable;
  logic [7:0][11:0] tpl_width_min;
  logic [7:0][11:0] tpl_width_max;
  logic [7:0][19:0] tpl_pri_min;
  logic [7:0][19:0] tpl_pri_max;
  logic [7:0][7:0]  tpl_count;
  logic [7:0][4:0]  tpl_span_min;
  logic [7:0][4:0]  tpl_span_max;
  logic [7:0]       tpl_commit_pending;
  logic             tpl_apply;
  logic [7:0]       tpl_apply_mask;

  // INPUT AND SCHEDULER
  logic                   bank_hold;
  logic [1:0]             sample_drop;
  logic                   pop_valid;
  logic                   pop_stream;
  logic [4:0]             pop_index;
  logic [23:0]            pop_sample;
  logic                   slot_valid;
  logic                   slot_stream;
  logic [3:0]             slot_index;
  logic [1:0]             slot_frame_phase;
  logic [COUNT_WIDTH-1:0] slot_frame_count;

  dfs_input #(
    .TAPS(TAPS)
  ) u_input (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .cfg_stream_enable(cfg_stream_enable),
    .rx0_valid        (rx0_valid),
    .rx0_i            (rx0_i),
    .rx0_q            (rx0_q),
    .rx1_valid        (rx1_valid),
    .rx1_i            (rx1_i),
    .rx1_q            (rx1_q),
    .bank_hold        (bank_hold),
    .sample_drop      (sample_drop),
    .pop_valid        (pop_valid),
    .pop_stream       (pop_stream),
    .pop_index        (pop_index),
    .pop_sample       (pop_sample),
    .slot_valid       (slot_valid),
    .slot_stream      (slot_stream),
    .slot_index       (slot_index),
    .slot_frame_phase (slot_frame_phase),
    .slot_frame_count (slot_frame_count)
  );

  // HISTORY
  logic                   history_valid;
  logic                   history_stream;
  logic [3:0]             history_slot;
  logic                   history_restart;
  logic [3:0]             history_branch;
  logic [COUNT_WIDTH-1:0] history_frame_count;
  logic [TAPS-1:0][23:0]  history_sample;

  dfs_history #(
    .TAPS(TAPS)
  ) u_history (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .pop_valid          (pop_valid),
    .pop_stream         (pop_stream),
    .pop_index          (pop_index),
    .pop_sample         (pop_sample),
    .slot_valid         (slot_valid),
    .slot_stream        (slot_stream),
    .slot_index         (slot_index),
    .slot_frame_phase   (slot_frame_phase),
    .slot_frame_count   (slot_frame_count),
    .history_valid      (history_valid),
    .history_stream     (history_stream),
    .history_slot       (history_slot),
    .history_restart    (history_restart),
    .history_branch     (history_branch),
    .history_frame_count(history_frame_count),
    .history_sample     (history_sample)
  );

  // MAC LANES
  logic [TAPS-1:0][25:0] lane_product_i;
  logic [TAPS-1:0][25:0] lane_product_q;

  for (genvar lane = 0; lane < TAPS; lane++) begin : lanes
    dfs_mac_lane #(
      .TAPS(TAPS),
      .LANE(lane)
    ) u_lane (
      .clk        (clk),
      .branch     (history_branch),
      .frame_count(history_frame_count),
      .sample     (history_sample[lane]),
      .product_i  (lane_product_i[lane]),
      .product_q  (lane_product_q[lane])
    );
  end

  // BRANCH SUMS
  logic        bank_valid;
  logic        bank_stream;
  logic        bank_restart;
  logic [3:0]  bank_slot;
  logic [15:0] bank_i;
  logic [15:0] bank_q;

  dfs_branch_sum #(
    .TAPS(TAPS)
  ) u_branch_sum (
    .clk            (clk),
    .reset          (reset),
    .history_valid  (history_valid),
    .history_stream (history_stream),
    .history_slot   (history_slot),
    .history_restart(history_restart),
    .lane_product_i (lane_product_i),
    .lane_product_q (lane_product_q),
    .bank_valid     (bank_valid),
    .bank_stream    (bank_stream),
    .bank_restart   (bank_restart),
    .bank_slot      (bank_slot),
    .bank_i         (bank_i),
    .bank_q         (bank_q)
  );

  // FFT
  logic        fft_valid;
  logic        fft_stream;
  logic        fft_restart;
  logic [3:0]  fft_index;
  logic [15:0] fft_i;
  logic [15:0] fft_q;

  dfs_fft16 u_fft (
    .clk         (clk),
    .reset       (reset),
    .bank_valid  (bank_valid),
    .bank_stream (bank_stream),
    .bank_restart(bank_restart),
    .bank_slot   (bank_slot),
    .bank_i      (bank_i),
    .bank_q      (bank_q),
    .fft_valid   (fft_valid),
    .fft_stream  (fft_stream),
    .fft_restart (fft_restart),
    .fft_index   (fft_index),
    .fft_i       (fft_i),
    .fft_q       (fft_q)
  );

  // POWER
  logic        power_valid;
  logic        power_stream;
  logic        power_restart;
  logic [3:0]  power_index;
  logic [31:0] power_value;

  dfs_power u_power (
    .clk          (clk),
    .reset        (reset),
    .fft_valid    (fft_valid),
    .fft_stream   (fft_stream),
    .fft_restart  (fft_restart),
    .fft_index    (fft_index),
    .fft_i        (fft_i),
    .fft_q        (fft_q),
    .power_valid  (power_valid),
    .power_stream (power_stream),
    .power_restart(power_restart),
    .power_index  (power_index),
    .power_value  (power_value)
  );

  // DETECTOR
  logic        context_read_request;
  logic [4:0]  context_read_index;
  logic        context_read_ack;
  logic [45:0] context_read_data;
  logic        decision_valid;
  logic        decision_stream;
  logic        decision_restart;
  logic [3:0]  decision_index;
  logic        decision_active;
  logic [31:0] decision_power;

  dfs_detector u_detector (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .power_valid         (power_valid),
    .power_stream        (power_stream),
    .power_restart       (power_restart),
    .power_index         (power_index),
    .power_value         (power_value),
    .cfg_det_factor      (cfg_det_factor),
    .cfg_det_smooth      (cfg_det_smooth),
    .cfg_det_floor       (cfg_det_floor),
    .cfg_det_learn       (cfg_det_learn),
    .cfg_det_max_active  (cfg_det_max_active),
    .context_read_request(context_read_request),
    .context_read_index  (context_read_index),
    .context_read_ack    (context_read_ack),
    .context_read_data   (context_read_data),
    .bank_hold           (bank_hold),
    .decision_valid      (decision_valid),
    .decision_stream     (decision_stream),
    .decision_restart    (decision_restart),
    .decision_index      (decision_index),
    .decision_active     (decision_active),
    .decision_power      (decision_power)
  );

  // MERGER
  logic        record_write_valid;
  logic        record_write_stream;
  logic [7:0]  record_write_slot;
  logic [63:0] record_write_data;
  logic        record_join_valid;
  logic        record_join_stream;
  logic [7:0]  record_join_slot;
  logic [7:0]  record_join_top;
  logic [8:0]  ready_pointer0;
  logic [8:0]  ready_pointer1;
  logic [8:0]  read_pointer0;
  logic [8:0]  read_pointer1;
  logic [1:0]  stream_restart;
  logic [31:0] tick0;
  logic [31:0] tick1;
  logic [1:0]  pulse_drop;

  dfs_merger u_merger (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .cfg_stream_enable  (cfg_stream_enable),
    .cfg_max_width      (cfg_max_width),
    .decision_valid     (decision_valid),
    .decision_stream    (decision_stream),
    .decision_restart   (decision_restart),
    .decision_index     (decision_index),
    .decision_active    (decision_active),
    .decision_power     (decision_power),
    .read_pointer0      (read_pointer0),
    .read_pointer1      (read_pointer1),
    .record_write_valid (record_write_valid),
    .record_write_stream(record_write_stream),
    .record_write_slot  (record_write_slot),
    .record_write_data  (record_write_data),
    .record_join_valid  (record_join_valid),
    .record_join_stream (record_join_stream),
    .record_join_slot   (record_join_slot),
    .record_join_top    (record_join_top),
    .ready_pointer0     (ready_pointer0),
    .ready_pointer1     (ready_pointer1),
    .stream_restart     (stream_restart),
    .tick0              (tick0),
    .tick1              (tick1),
    .pulse_drop         (pulse_drop)
  );

  // MATCHER
  logic        record_read_request;
  logic        record_read_stream;
  logic [7:0]  record_read_slot;
  logic        record_read_ack;
  logic [63:0] record_read_data;
  logic        event_drop;
  logic        event_pending;

  dfs_matcher u_matcher (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .record_write_valid (record_write_valid),
    .record_write_stream(record_write_stream),
    .record_write_slot  (record_write_slot),
    .record_write_data  (record_write_data),
    .record_join_valid  (record_join_valid),
    .record_join_stream (record_join_stream),
    .record_join_slot   (record_join_slot),
    .record_join_top    (record_join_top),
    .ready_pointer0     (ready_pointer0),
    .ready_pointer1     (ready_pointer1),
    .stream_restart     (stream_restart),
    .tick0              (tick0),
    .tick1              (tick1),
    .read_pointer0      (read_pointer0),
    .read_pointer1      (read_pointer1),
    .tpl_enable         (tpl_enable),
    .tpl_width_min      (tpl_width_min),
    .tpl_width_max      (tpl_width_max),
    .tpl_pri_min        (tpl_pri_min),
    .tpl_pri_max        (tpl_pri_max),
    .tpl_count          (tpl_count),
    .tpl_span_min       (tpl_span_min),
    .tpl_span_max       (tpl_span_max),
    .tpl_commit_pending (tpl_commit_pending),
    .tpl_apply          (tpl_apply),
    .tpl_apply_mask     (tpl_apply_mask),
    .record_read_request(record_read_request),
    .record_read_stream (record_read_stream),
    .record_read_slot   (record_read_slot),
    .record_read_ack    (record_read_ack),
    .record_read_data   (record_read_data),
    .evt_valid          (evt_valid),
    .evt_ready          (evt_ready),
    .evt_data           (evt_data),
    .event_drop         (event_drop),
    .event_pending      (event_pending)
  );

  // REGISTERS
  dfs_regs u_regs (
    .aclk                (aclk),
    .fabric_reset        (fabric_reset),
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr[15:2]),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr[15:2]),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .cfg_stream_enable   (cfg_stream_enable),
    .cfg_det_factor      (cfg_det_factor),
    .cfg_det_smooth      (cfg_det_smooth),
    .cfg_det_floor       (cfg_det_floor),
    .cfg_det_learn       (cfg_det_learn),
    .cfg_det_max_active  (cfg_det_max_active),
    .cfg_max_width       (cfg_max_width),
    .tpl_enable          (tpl_enable),
    .tpl_width_min       (tpl_width_min),
    .tpl_width_max       (tpl_width_max),
    .tpl_pri_min         (tpl_pri_min),
    .tpl_pri_max         (tpl_pri_max),
    .tpl_count           (tpl_count),
    .tpl_span_min        (tpl_span_min),
    .tpl_span_max        (tpl_span_max),
    .tpl_commit_pending  (tpl_commit_pending),
    .tpl_apply           (tpl_apply),
    .tpl_apply_mask      (tpl_apply_mask),
    .context_read_request(context_read_request),
    .context_read_index  (context_read_index),
    .context_read_ack    (context_read_ack),
    .context_read_data   (context_read_data),
    .record_read_request (record_read_request),
    .record_read_stream  (record_read_stream),
    .record_read_slot    (record_read_slot),
    .record_read_ack     (record_read_ack),
    .record_read_data    (record_read_data),
    .sample_drop         (sample_drop),
    .pulse_drop          (pulse_drop),
    .event_drop          (event_drop),
    .event_pending       (event_pending),
    .ready_pointer0      (ready_pointer0),
    .ready_pointer1      (ready_pointer1),
    .read_pointer0       (read_pointer0),
    .read_pointer1       (read_pointer1),
    .tick0               (tick0),
    .tick1               (tick1),
    .irq                 (irq)
  );

endmodule
