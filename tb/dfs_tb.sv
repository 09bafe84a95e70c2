`timescale 1ns/1ps

module dfs_tb;

  // CASE LIMITS
  localparam int MAX_SAMPLES = 1 << 16;
  localparam int MAX_RECORDS = 1 << 12;
  localparam int MAX_EVENTS  = 1 << 12;
  localparam int MAX_WRITES  = 1 << 10;
  localparam int MAX_CONTEXT_FRAMES = 1 << 9;
  localparam logic [31:0] NOT_COMPARED = 32'hFFFF_FFFF;

  // COUNTS LAYOUT
  localparam int PHASE_WORDS          = 8;
  localparam int FIELD_SAMPLES        = 0;
  localparam int FIELD_WRITES         = 2;
  localparam int FIELD_RECORDS        = 3;
  localparam int FIELD_EVENTS         = 5;
  localparam int FIELD_CONTEXT_MASK   = 7;
  localparam int WORD_ACTION          = 16;
  localparam int WORD_FEED            = 17;
  localparam int WORD_SAMPLES_DROPPED = 18;
  localparam int WORD_PULSES_DROPPED  = 20;
  localparam int WORD_EVENTS_DROPPED  = 22;
  localparam int WORD_READY           = 23;

  localparam int WORD_REENABLE_STREAM  = 24;
  localparam int WORD_REENABLE_RUN     = 25;
  localparam int WORD_REENABLE_TAIL    = 26;
  localparam int WORD_REENABLE_WRITES  = 27;
  localparam int WORD_REENABLE_RECORDS = 28;
  localparam int WORD_REENABLE_REPEATS = 29;
  localparam int WORD_TICK_MOVE_AT     = 30;
  localparam int WORD_TICK_MOVE_TO     = 31;

  localparam int ACTION_NONE         = 0;
  localparam int ACTION_CORE_RESET   = 1;
  localparam int ACTION_FABRIC_RESET = 2;
  localparam int ACTION_DISABLE      = 3;
  localparam int ACTION_CONTINUE     = 4;
  localparam int ACTION_DISABLE_IN_TRAFFIC = 5;   // one phase, its shorter stream disabled as it ends

  localparam int FEED_FULL_RATE = 0;
  localparam int FEED_OVERLOAD  = 1;
  localparam int FEED_BURSTS    = 2;
  localparam int FEED_ALTERNATE = 3;    // every other clk cycle, set by the bench, never by a case

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD   = 2;

  // REGISTER MAP
  localparam logic [15:0] ID_ADDRESS              = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS            = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS      = 16'h0008;
  localparam logic [15:0] DET_FACTOR_ADDRESS      = 16'h0010;
  localparam logic [15:0] DET_SHIFT_ADDRESS       = 16'h0014;
  localparam logic [15:0] DET_LEARN_ADDRESS       = 16'h0018;
  localparam logic [15:0] DET_MAX_ACTIVE_ADDRESS  = 16'h001C;
  localparam logic [15:0] MAX_WIDTH_ADDRESS       = 16'h0020;
  localparam logic [15:0] TPL_COMMIT_ADDRESS      = 16'h0024;
  localparam logic [15:0] TEMPLATE_BASE           = 16'h0100;
  localparam logic [15:0] STATUS_ADDRESS          = 16'h0200;
  localparam logic [15:0] SAMPLES_DROPPED_ADDRESS = 16'h0204;
  localparam logic [15:0] PULSES_DROPPED_ADDRESS  = 16'h020C;
  localparam logic [15:0] EVENTS_DROPPED_ADDRESS  = 16'h0214;
  localparam logic [15:0] POINTERS_ADDRESS        = 16'h0218;
  localparam logic [15:0] TICK_ADDRESS            = 16'h0220;
  localparam logic [15:0] CONTEXT_BASE            = 16'h0800;
  localparam logic [15:0] RECORD_BASE             = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'hDF5A_0200;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;
  localparam int CONFIG_COUNT      = 39;

  // BENCH SETTINGS
  // 160 and 320 MS/s at 1062.5 MHz are exactly 64 and 128 samples in every 425 cycles.
  localparam int RATE_CYCLES      = 425;
  localparam int EVENT_STORAGE    = 9;
  localparam int AXI_TIMEOUT      = 2000;
  localparam int DRAIN_CYCLES     = 400;
  localparam int LONG_PULSES_WAIT = 60_000;    // clk cycles from the end of the feed to the reads
  localparam int JOINS_WAIT       = 20_000;    // the same for pool_joins
  localparam int PRINT_LIMIT      = 200;
  localparam int PROBE_INTERVAL   = 500;
  localparam int MOVE_PROBE_INTERVAL = 10;
  localparam int BURST_SAMPLES    = 8;
  localparam int REENABLE_LEAD    = 16;
  localparam int MATCHER_RESTART_WAIT = 20;  // clk cycles from the disable to the enable's request, round 0

  // DISABLE IN TRAFFIC
  localparam int LAST_FRAME_CYCLES     = 100;   // the last sample's frame through to the merger (about 50)
  localparam int DISABLE_WRITE_CYCLES  = 400;   // every record of the disabled stream written by then
  localparam int DISABLE_LATE_CYCLES   = 1000;
  localparam int DISABLE_READ_CYCLES   = 40;    // between reads of the disabled stream's pointers

  // RING AFTER A RE-ENABLE
  localparam int KEPT_SLOTS = 16;   // slots read from the write pointer on, one for each entry

  // CONTEXT READ WAIT
  localparam int CONTEXT_WAIT_CYCLES    = 58;       // the interface's bound on a CONTEXT read's wait, clk cycles
  localparam int CONTEXT_TIMEOUT_CYCLES = 40_000;
  localparam int CONTEXT_LEAD_CYCLES    = 2000;     // traffic before the first read of an input
  localparam int CONTEXT_BURST_CYCLES   = 20_000;   // back-to-back reads at both rates
  localparam int CONTEXT_INDEX          = 20;
  localparam int CONTEXT_LATE_SHOWN     = 4;
  localparam int CONTEXT_FRAME_SLACK    = 4;        // rx0 frames fed but not yet in the context memory

  // RESTART STATE
  localparam int RESTART_SETTLE_CYCLES = 50;
  localparam int RESTART_HOLD_CYCLES   = 2000;      // no sample, so the state must not move
  localparam int RESTART_POLL_CYCLES   = 250;
  localparam int CORE_RESET_CYCLES     = 64;

  // CLOCKS AND RESETS
  logic   clk = 1'b0;
  logic   aclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   aresetn = 1'b0;
  real    period_ns = 0.941;
  realtime clk_rise_time = 0.0;
  int     clk_high_ps = 470;
  int     clk_low_ps = 471;
  longint clk_cycle = 0;
  longint aclk_cycle = 0;

  // DUT PORTS
  logic        rx0_valid = 1'b0;
  logic [11:0] rx0_i = '0;
  logic [11:0] rx0_q = '0;
  logic        rx1_valid = 1'b0;
  logic [11:0] rx1_i = '0;
  logic [11:0] rx1_q = '0;
  logic        evt_valid;
  logic        evt_ready = 1'b0;
  logic [63:0] evt_data;
  logic        irq;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dfs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .rx0_valid    (rx0_valid),
    .rx0_i        (rx0_i),
    .rx0_q        (rx0_q),
    .rx1_valid    (rx1_valid),
    .rx1_i        (rx1_i),
    .rx1_q        (rx1_q),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .irq          (irq),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awprot (s_axi_awprot),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arprot (s_axi_arprot),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // INPUT DRIVE
  // Tasks set these at a rising edge and the pins follow at the next falling edge of clk, so the DUT
  // sees a request at the next rising edge, as with a non-blocking drive, without racing its flops.
  logic        drive_rst_n = 1'b0;
  logic        drive_aresetn = 1'b0;
  logic        master_awvalid = 1'b0;
  logic [15:0] master_awaddr = '0;
  logic [2:0]  master_awprot = '0;
  logic        master_wvalid = 1'b0;
  logic [31:0] master_wdata = '0;
  logic [3:0]  master_wstrb = '0;
  logic        master_arvalid = 1'b0;
  logic [15:0] master_araddr = '0;
  logic [2:0]  master_arprot = '0;

  always @(negedge clk) begin
    rst_n         = drive_rst_n;
    aresetn       = drive_aresetn;
    s_axi_awvalid = master_awvalid;
    s_axi_awaddr  = master_awaddr;
    s_axi_awprot  = master_awprot;
    s_axi_wvalid  = master_wvalid;
    s_axi_wdata   = master_wdata;
    s_axi_wstrb   = master_wstrb;
    s_axi_arvalid = master_arvalid;
    s_axi_araddr  = master_araddr;
    s_axi_arprot  = master_arprot;
  end

  // CASE DATA
  string       test_list [$];
  int          test_number = 0;
  string       test_name = "";
  logic [31:0] counts [32];
  logic [47:0] config_writes [2][MAX_WRITES];
  logic [23:0] samples [2][2][MAX_SAMPLES];
  logic [63:0] expected_records [2][2][MAX_RECORDS];
  logic [63:0] expected_events [2][2][MAX_EVENTS];
  logic [63:0] expected_contexts [2][32];
  logic [47:0] reenable_writes [MAX_WRITES];
  logic [23:0] reenable_samples [MAX_SAMPLES];
  logic [63:0] reenable_records [MAX_RECORDS];
  logic [63:0] reenable_contexts [32];
  logic [63:0] frame_contexts [16 * MAX_CONTEXT_FRAMES];     // rx0 contexts after each frame of the run
  int          context_frames = 0;
  logic [47:0] write_buffer [MAX_WRITES];
  logic [23:0] sample_buffer [MAX_SAMPLES];
  logic [63:0] word_buffer [MAX_RECORDS];
  int          phases = 1;
  int          action = ACTION_NONE;
  int          feed_pattern = FEED_FULL_RATE;
  int          ready_pattern = READY_ALWAYS;

  // RUN STATE
  int          error_count = 0;
  bit          monitors_on = 1'b0;
  bit          watchdog_armed = 1'b0;
  longint      cycle_budget = 0;
  int          event_phase = 0;
  bit          ready_released = 1'b0;
  logic [31:0] config_shadow [CONFIG_COUNT];
  int          records_since_restart [2] = '{0, 0};
  int          record_base [2] = '{0, 0};
  int          restart_samples [2] = '{0, 0};
  bit          slot_known [2][256];
  logic [63:0] slot_contents [2][256];
  real         phase_msps [2] = '{0.0, 0.0};
  bit          phase_measured [2] = '{1'b0, 1'b0};
  longint      core_zone_from = -1;
  longint      core_zone_to = -2;
  longint      core_quiet_from = -1;
  longint      core_quiet_to = -2;
  longint      fabric_quiet_from = -1;
  longint      fabric_quiet_to = -2;
  logic [63:0] received_events [2][2][$];

  // BOUND CHECKS
  // tb/dfs_bound_checks.sv binds its checks into the RTL for the runs with +bound. They reach
  // inside the design, so the sign-off bench leaves them out.
  bit          bound_checks = 1'b0;
  bit          tick_move_present = 1'b0;
  bit          tick_move_armed = 1'b0;
  logic [31:0] tick_move_at = '0;
  logic [31:0] tick_move_to = '0;
  bit   [1:0]  tick_moved = '0;
  bit          context_macro_present = 1'b0;
  longint      context_macro_reads = 0;
  int          gated_clocks = 0;
  longint      gated_clock_rises = 0;
  bit          ring_check_present = 1'b0;

  // MESSAGES
  function automatic string phase_name(input int phase);
    return (phase == 0) ? "A" : "B";
  endfunction

  function automatic void report(input string text);
    error_count++;
    if (error_count <= PRINT_LIMIT)
      $display("MISMATCH %s %s", test_name, text);
    else if (error_count == PRINT_LIMIT + 1)
      $display("MISMATCH %s further mismatches are counted but not printed", test_name);
  endfunction

  // The caller blocks after $finish, so nothing more runs in the rest of the time step.
  task automatic stop_run(input string text);
    $display("ERROR %s %s", test_name, text);
    $display("ERROR %s %0d mismatches before the stop, at clk cycle %0d", test_name, error_count, clk_cycle);
    if (test_name != "")
      for (int later = test_number + 1; later < test_list.size(); later++)
        $display("ERROR %s not run, since %s stopped the run", test_list[later], test_name);
    $display("BENCH FAIL");
    $finish;
    forever @(posedge clk);
  endtask

  // CLOCKS
  // aclk toggles on every rising clk edge, so its rising edges fall on every other clk edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    clk_high_ps = $rtoi(period_ns * 500.0 + 0.5);
    clk_low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      #(clk_low_ps / 1000.0);
      clk_rise_time = $realtime;
      {clk, aclk} = {1'b1, ~aclk};
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge aclk) aclk_cycle <= aclk_cycle + 1;

  // WATCHDOG
  always @(posedge clk)
    if (watchdog_armed && clk_cycle > cycle_budget)
      stop_run($sformatf("watchdog: the run exceeded its budget of %0d clk cycles", cycle_budget));

  // REGISTER TABLE
  function automatic int config_index(input logic [15:0] address);
    case (address)
      CTRL_ADDRESS:           return 0;
      IRQ_ENABLE_ADDRESS:     return 1;
      DET_FACTOR_ADDRESS:     return 2;
      DET_SHIFT_ADDRESS:      return 3;
      DET_LEARN_ADDRESS:      return 4;
      DET_MAX_ACTIVE_ADDRESS: return 5;
      MAX_WIDTH_ADDRESS:      return 6;
      default:
        if (address >= TEMPLATE_BASE && address < TEMPLATE_BASE + 16'h0080 && address[1:0] == 2'b00)
          return 7 + int'((address - TEMPLATE_BASE) >> 2);
    endcase
    return -1;
  endfunction

  function automatic logic [15:0] config_address(input int index);
    case (index)
      0: return CTRL_ADDRESS;
      1: return IRQ_ENABLE_ADDRESS;
      2: return DET_FACTOR_ADDRESS;
      3: return DET_SHIFT_ADDRESS;
      4: return DET_LEARN_ADDRESS;
      5: return DET_MAX_ACTIVE_ADDRESS;
      6: return MAX_WIDTH_ADDRESS;
      default: return TEMPLATE_BASE + 16'(4 * (index - 7));
    endcase
  endfunction

  function automatic logic [31:0] config_mask(input int index);
    case (index)
      0: return 32'h0000_0003;
      1: return 32'h0000_003F;
      2: return 32'h0000_00FF;
      3: return 32'h0000_0F07;
      4: return 32'h0000_FFFF;
      5: return 32'h0000_03FF;
      6: return 32'h0000_0FFF;
      default:
        case ((index - 7) % 4)
          0: return 32'h0FFF_0FFF;
          1: return 32'h000F_FFFF;
          2: return 32'h000F_FFFF;
          default: return 32'h801F_1FFF;
        endcase
    endcase
  endfunction

  function automatic logic [31:0] config_reset(input int index);
    case (index)
      2: return 32'h0000_0040;
      3: return 32'h0000_0502;
      4: return 32'h0000_0040;
      6: return 32'h0000_0FFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic string config_name(input int index);
    string template_fields [4] = '{"TPL_WIDTH", "TPL_PRI_MIN", "TPL_PRI_MAX", "TPL_MATCH"};
    case (index)
      0: return "CTRL";
      1: return "IRQ_ENABLE";
      2: return "DET_FACTOR";
      3: return "DET_SHIFT";
      4: return "DET_LEARN";
      5: return "DET_MAX_ACTIVE";
      6: return "MAX_WIDTH";
      default: return $sformatf("%s(%0d)", template_fields[(index - 7) % 4], (index - 7) / 4);
    endcase
  endfunction

  function automatic bit address_mapped(input logic [15:0] address);
    if (address[1:0] != 2'b00) return 1'b0;
    return address <= IRQ_ENABLE_ADDRESS
        || (address >= DET_FACTOR_ADDRESS && address <= TPL_COMMIT_ADDRESS)
        || (address >= TEMPLATE_BASE && address <= 16'h017C)
        || (address >= STATUS_ADDRESS && address <= 16'h0224)
        || (address >= CONTEXT_BASE && address <= 16'h08FC)
        || (address >= RECORD_BASE && address <= 16'h1FFC);
  endfunction

  // The high halves of CONTEXT and RECORD are served from their latches in the fabric domain.
  function automatic bit address_core(input logic [15:0] address);
    if (!address_mapped(address)) return 1'b0;
    return (address >= STATUS_ADDRESS && address <= 16'h0224)
        || (address >= CONTEXT_BASE && address <= 16'h08FC && !address[2])
        || (address >= RECORD_BASE && address <= 16'h1FFC && !address[2]);
  endfunction

  function automatic logic [15:0] record_address(input int stream, input int slot);
    return RECORD_BASE + 16'(8 * (256 * stream + slot));
  endfunction

  function automatic logic [15:0] context_address(input int index);
    return CONTEXT_BASE + 16'(8 * index);
  endfunction

  function automatic logic [31:0] byte_lanes(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int index;
    logic [31:0] written;
    index = config_index(address);
    if (index < 0) return;
    written = byte_lanes(strobe) & config_mask(index);
    config_shadow[index] = (config_shadow[index] & ~written) | (data & written);
  endfunction

  function automatic void shadow_reset();
    for (int index = 0; index < CONFIG_COUNT; index++) config_shadow[index] = config_reset(index);
  endfunction

  // CASE FILES
  function automatic int file_words(input string path);
    int    handle;
    int    words;
    bit    inside_word;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    words = 0;
    while ($fgets(line, handle) > 0) begin
      inside_word = 1'b0;
      for (int position = 0; position < line.len(); position++) begin
        if (line[position] == "/" && position + 1 < line.len() && line[position + 1] == "/") break;
        if (line[position] inside {" ", "\t", "\n", "\r"})
          inside_word = 1'b0;
        else if (!inside_word) begin
          inside_word = 1'b1;
          words++;
        end
      end
    end
    $fclose(handle);
    return words;
  endfunction

  function automatic string case_file(input string name);
    return {"tests/cases/", test_name, "/", name};
  endfunction

  function automatic logic [31:0] phase_count(input int phase, input int field);
    return counts[PHASE_WORDS * phase + field];
  endfunction

  task automatic require_words(input string name, input int expected, input int limit);
    int found;
    if (expected > limit)
      stop_run($sformatf("%s: %0d words exceed the bench's limit of %0d", name, expected, limit));
    found = file_words(case_file(name));
    if (found < 0)
      stop_run($sformatf("%s is missing", case_file(name)));
    if (found != expected)
      stop_run($sformatf("%s holds %0d words, counts.memh gives %0d", case_file(name), found, expected));
  endtask

  task automatic load_case();
    string suffix;
    int    length;
    require_words("counts.memh", 32, 32);
    $readmemh(case_file("counts.memh"), counts);
    action        = int'(counts[WORD_ACTION]);
    feed_pattern  = int'(counts[WORD_FEED]);
    ready_pattern = int'(counts[WORD_READY]);
    if (action > ACTION_DISABLE_IN_TRAFFIC) stop_run($sformatf("unknown action %0d between the phases", action));
    if (feed_pattern > FEED_BURSTS) stop_run($sformatf("unknown feed pattern %0d", feed_pattern));
    if (ready_pattern > READY_HELD) stop_run($sformatf("unknown evt_ready pattern %0d", ready_pattern));
    phases = (action == ACTION_NONE || action == ACTION_DISABLE_IN_TRAFFIC) ? 1 : 2;

    for (int phase = 0; phase < phases; phase++) begin
      suffix = (phase == 0) ? "_a.memh" : "_b.memh";

      length = int'(phase_count(phase, FIELD_WRITES));
      if (length > 0) begin
        require_words({"config", suffix}, length, MAX_WRITES);
        $readmemh(case_file({"config", suffix}), write_buffer);
        for (int index = 0; index < length; index++) config_writes[phase][index] = write_buffer[index];
      end

      for (int stream = 0; stream < 2; stream++) begin
        length = int'(phase_count(phase, FIELD_SAMPLES + stream));
        if (length > 0) begin
          require_words($sformatf("rx%0d%s", stream, suffix), length, MAX_SAMPLES);
          $readmemh(case_file($sformatf("rx%0d%s", stream, suffix)), sample_buffer);
          for (int index = 0; index < length; index++) samples[phase][stream][index] = sample_buffer[index];
        end

        if (phase_count(phase, FIELD_RECORDS + stream) != NOT_COMPARED) begin
          length = int'(phase_count(phase, FIELD_RECORDS + stream));
          if (length > 0) begin
            require_words($sformatf("records%0d%s", stream, suffix), length, MAX_RECORDS);
            $readmemh(case_file($sformatf("records%0d%s", stream, suffix)), word_buffer);
            for (int index = 0; index < length; index++) expected_records[phase][stream][index] = word_buffer[index];
          end
        end

        if (phase_count(phase, FIELD_EVENTS + stream) != NOT_COMPARED) begin
          length = int'(phase_count(phase, FIELD_EVENTS + stream));
          if (length > 0) begin
            require_words($sformatf("events%0d%s", stream, suffix), length, MAX_EVENTS);
            $readmemh(case_file($sformatf("events%0d%s", stream, suffix)), word_buffer);
            for (int index = 0; index < length; index++) expected_events[phase][stream][index] = word_buffer[index];
          end
        end
      end

      if (phase_count(phase, FIELD_CONTEXT_MASK) != 0) begin
        require_words({"contexts", suffix}, 32, 32);
        $readmemh(case_file({"contexts", suffix}), word_buffer);
        for (int index = 0; index < 32; index++) expected_contexts[phase][index] = word_buffer[index];
      end
    end

    if (counts[WORD_REENABLE_REPEATS] != 0) begin
      if (counts[WORD_REENABLE_STREAM] > 1) stop_run($sformatf("unknown re-enabled stream %0d", counts[WORD_REENABLE_STREAM]));
      require_words("reenable_config.memh", int'(counts[WORD_REENABLE_WRITES]), MAX_WRITES);
      $readmemh(case_file("reenable_config.memh"), reenable_writes);
      length = int'(counts[WORD_REENABLE_RUN]) + int'(counts[WORD_REENABLE_TAIL]);
      require_words("reenable_rx.memh", length, MAX_SAMPLES);
      $readmemh(case_file("reenable_rx.memh"), reenable_samples);
      require_words("reenable_records.memh", int'(counts[WORD_REENABLE_RECORDS]), MAX_RECORDS);
      $readmemh(case_file("reenable_records.memh"), reenable_records);
      require_words("reenable_contexts.memh", 32, 32);
      $readmemh(case_file("reenable_contexts.memh"), reenable_contexts);
    end
  endtask

  // Cases whose records wait for long pulses to end
  function automatic bit long_wait();
    return test_name == "long_pulses" || test_name == "waiting_records" || test_name == "short_pulses";
  endfunction

  // Cycle budget from the case size
  function automatic longint run_budget();
    longint total;
    longint feed;
    total = 60_000;
    for (int phase = 0; phase < phases; phase++) begin
      for (int stream = 0; stream < 2; stream++) begin
        feed = longint'(phase_count(phase, FIELD_SAMPLES + stream));
        if (feed_pattern != FEED_OVERLOAD) feed = feed * RATE_CYCLES / ((stream == 0) ? 64 : 128) + 1;
        total += feed;
        if (phase_count(phase, FIELD_RECORDS + stream) != NOT_COMPARED)
          total += 200 * longint'(phase_count(phase, FIELD_RECORDS + stream) > 256 ? 256 : phase_count(phase, FIELD_RECORDS + stream));
      end
      total += 20_000 + 100 * longint'(phase_count(phase, FIELD_WRITES));
    end
    if (test_name == "registers") total += 150_000;
    if (test_name == "enable_restart") total += 40_000;
    if (long_wait()) total += LONG_PULSES_WAIT;
    if (test_name == "pool_joins") total += JOINS_WAIT;
    if (test_name == "context_wait") total += 2 * CONTEXT_TIMEOUT_CYCLES;
    if (counts[WORD_REENABLE_REPEATS] != 0) begin
      feed = longint'(counts[WORD_REENABLE_RUN]) + longint'(counts[WORD_REENABLE_TAIL]);
      feed = feed * RATE_CYCLES / ((counts[WORD_REENABLE_STREAM] == 0) ? 64 : 128);
      total += (longint'(counts[WORD_REENABLE_REPEATS]) + 1) * (feed + 10_000);
    end
    return 2 * total;
  endfunction

  // AXI4-LITE MASTER
  semaphore    read_channel;
  semaphore    write_channel;
  semaphore    record_latch;
  semaphore    context_latch;
  int          read_tickets = 0;
  int          write_tickets = 0;
  int          reads_accepted = 0;
  int          reads_answered = 0;
  int          write_addresses_accepted = 0;
  int          write_data_accepted = 0;
  int          writes_answered = 0;
  logic [33:0] read_answers [int];
  logic [1:0]  write_answers [int];

  task automatic axi_read_issue(input logic [15:0] address, output int ticket);
    int waited;
    read_channel.get(1);
    ticket = read_tickets;
    read_tickets++;
    master_araddr  = address;
    master_arprot  = 3'($urandom);
    master_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
      if (waited > AXI_TIMEOUT) stop_run($sformatf("no AR handshake for 0x%04h in %0d aclk cycles", address, AXI_TIMEOUT));
    end while (!s_axi_arready);
    master_arvalid = 1'b0;
    read_channel.put(1);
  endtask

  task automatic axi_read_wait(input int ticket, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    while (!read_answers.exists(ticket)) begin
      @(posedge aclk);
      waited++;
      if (waited > AXI_TIMEOUT) stop_run($sformatf("no read response for request %0d in %0d aclk cycles", ticket, AXI_TIMEOUT));
    end
    {response, data} = read_answers[ticket];
    read_answers.delete(ticket);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int ticket;
    axi_read_issue(address, ticket);
    axi_read_wait(ticket, data, response);
  endtask

  task automatic axi_write_issue(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output int ticket);
    bit address_done;
    bit data_done;
    int waited;
    write_channel.get(1);
    ticket = write_tickets;
    write_tickets++;
    master_awaddr  = address;
    master_awprot  = 3'($urandom);
    master_awvalid = 1'b1;
    master_wdata   = data;
    master_wstrb   = strobe;
    master_wvalid  = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      waited++;
      if (waited > AXI_TIMEOUT) stop_run($sformatf("no AW/W handshake for 0x%04h in %0d aclk cycles", address, AXI_TIMEOUT));
      if (!address_done && s_axi_awready) begin
        address_done = 1'b1;
        master_awvalid = 1'b0;
      end
      if (!data_done && s_axi_wready) begin
        data_done = 1'b1;
        master_wvalid = 1'b0;
      end
    end
    write_channel.put(1);
  endtask

  task automatic axi_write_wait(input int ticket, output logic [1:0] response);
    int waited;
    waited = 0;
    while (!write_answers.exists(ticket)) begin
      @(posedge aclk);
      waited++;
      if (waited > AXI_TIMEOUT) stop_run($sformatf("no write response for request %0d in %0d aclk cycles", ticket, AXI_TIMEOUT));
    end
    response = write_answers[ticket];
    write_answers.delete(ticket);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int ticket;
    axi_write_issue(address, data, strobe, ticket);
    axi_write_wait(ticket, response);
  endtask

  // CHECKED ACCESSES
  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response != OKAY)
      report($sformatf("%s read 0x%04h: expected OKAY, got response %0d", what, address, response));
    else if (data !== expected)
      report($sformatf("%s read 0x%04h: expected 0x%08h, got 0x%08h", what, address, expected, data));
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data, input string what);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY) report($sformatf("%s read 0x%04h: expected OKAY, got response %0d", what, address, response));
  endtask

  task automatic read_response(input logic [15:0] address, input logic [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response != expected)
      report($sformatf("%s read 0x%04h: expected response %0d, got %0d", what, address, expected, response));
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != expected)
      report($sformatf("%s write 0x%04h: expected response %0d, got %0d", what, address, expected, response));
    if (response == OKAY) shadow_write(address, data, strobe);
  endtask

  task automatic read_record(input int stream, input int slot, output logic [63:0] value, output bit okay);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  low_response;
    logic [1:0]  high_response;
    record_latch.get(1);
    axi_read(record_address(stream, slot), low, low_response);
    axi_read(record_address(stream, slot) + 16'd4, high, high_response);
    record_latch.put(1);
    value = {high, low};
    okay = (low_response == OKAY) && (high_response == OKAY);
    if (!okay) report($sformatf("record rx%0d slot %0d: responses %0d and %0d, expected OKAY", stream, slot, low_response, high_response));
  endtask

  task automatic read_context(input int index, output logic [63:0] value, output bit okay);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  low_response;
    logic [1:0]  high_response;
    context_latch.get(1);
    axi_read(context_address(index), low, low_response);
    axi_read(context_address(index) + 16'd4, high, high_response);
    context_latch.put(1);
    value = {high, low};
    okay = (low_response == OKAY) && (high_response == OKAY);
    if (!okay) report($sformatf("context %0d: responses %0d and %0d, expected OKAY", index, low_response, high_response));
  endtask

  // AXI MONITOR
  // rready and bready stay high, so every cycle with a valid response is one transfer.
  always @(posedge aclk) begin
    if (monitors_on) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        report("X or Z on an AXI ready or response valid");
      if (aclk_cycle >= fabric_quiet_from && aclk_cycle <= fabric_quiet_to && (s_axi_awready || s_axi_wready || s_axi_arready))
        report($sformatf("AXI ready high %0d aclk cycles after aresetn fell, while the fabric is in reset",
                         aclk_cycle - fabric_quiet_from + 4));

      if (s_axi_rvalid) begin
        if (reads_answered >= reads_accepted)
          report("read response with no read outstanding");
        else begin
          if (s_axi_rresp != OKAY && s_axi_rresp != SLVERR) report($sformatf("read response code %0d", s_axi_rresp));
          read_answers[reads_answered] = {s_axi_rresp, s_axi_rdata};
          reads_answered++;
        end
      end
      if (s_axi_arvalid && s_axi_arready) reads_accepted++;

      if (s_axi_bvalid) begin
        if (writes_answered >= write_addresses_accepted || writes_answered >= write_data_accepted)
          report("write response with no write outstanding");
        else begin
          if (s_axi_bresp != OKAY && s_axi_bresp != SLVERR) report($sformatf("write response code %0d", s_axi_bresp));
          write_answers[writes_answered] = s_axi_bresp;
          writes_answered++;
        end
      end
      if (s_axi_awvalid && s_axi_awready) write_addresses_accepted++;
      if (s_axi_wvalid && s_axi_wready) write_data_accepted++;
    end
  end

  // EVENT PORT
  bit          event_stalled = 1'b0;
  logic [63:0] stalled_data = '0;

  always @(posedge clk) begin
    if (monitors_on) begin
      if ($isunknown({evt_valid, irq})) report("X or Z on evt_valid or irq");

      if (evt_valid && evt_ready) received_events[event_phase][evt_data[35]].push_back(evt_data);

      if (clk_cycle >= core_zone_from && clk_cycle <= core_zone_to)
        event_stalled = 1'b0;
      if (event_stalled && !evt_valid)
        report($sformatf("evt_valid fell at clk cycle %0d before its event was taken", clk_cycle));
      else if (event_stalled && evt_data !== stalled_data)
        report($sformatf("evt_data changed while stalled at clk cycle %0d: 0x%016h to 0x%016h", clk_cycle, stalled_data, evt_data));
      event_stalled = evt_valid && !evt_ready;
      stalled_data = evt_data;

      if (clk_cycle >= core_quiet_from && clk_cycle <= core_quiet_to && (evt_valid || irq))
        report($sformatf("evt_valid %0b irq %0b while the core is in reset", evt_valid, irq));
    end

    if (!monitors_on) evt_ready <= 1'b0;
    else case (ready_pattern)
      READY_RANDOM: evt_ready <= 1'($urandom);
      READY_HELD:   evt_ready <= ready_released;
      default:      evt_ready <= 1'b1;
    endcase
  end

  // SAMPLE FEED
  bit     feed_active = 1'b0;
  int     feed_phase = 0;
  int     feed_index [2] = '{0, 0};
  int     feed_length [2] = '{0, 0};
  int     feed_accumulator [2] = '{0, 0};
  int     feed_owed [2] = '{0, 0};
  int     burst_left [2] = '{0, 0};
  bit     feed_repeat = 1'b0;
  bit     window_started = 1'b0;
  bit     window_open = 1'b0;
  longint window_start = 0;
  longint window_end = 0;
  longint window_samples = 0;

  always @(posedge clk) begin : feed
    bit          strobe [2];
    logic [23:0] word [2];
    bit          finished;
    for (int stream = 0; stream < 2; stream++) begin
      strobe[stream] = 1'b0;
      word[stream] = 24'($urandom);
      if (feed_active && feed_index[stream] < feed_length[stream]) begin
        if (feed_pattern == FEED_OVERLOAD)
          strobe[stream] = 1'b1;
        else if (feed_pattern == FEED_ALTERNATE)
          strobe[stream] = clk_cycle[0];
        else begin
          feed_accumulator[stream] += (stream == 0) ? 64 : 128;
          if (feed_accumulator[stream] >= RATE_CYCLES) begin
            feed_accumulator[stream] -= RATE_CYCLES;
            feed_owed[stream]++;
          end
        end

        // Bursts hold each frame's samples back and then send them on consecutive cycles, so
        // they wait in the sample FIFO instead of leaving it the cycle after they arrive.
        if (feed_pattern == FEED_BURSTS) begin
          if (burst_left[stream] == 0 && feed_owed[stream] >= BURST_SAMPLES) begin
            burst_left[stream] = BURST_SAMPLES;
            feed_owed[stream] -= BURST_SAMPLES;
          end
          if (burst_left[stream] > 0) begin
            burst_left[stream]--;
            strobe[stream] = 1'b1;
          end
        end else if (feed_pattern == FEED_FULL_RATE && feed_owed[stream] > 0) begin
          feed_owed[stream]--;
          strobe[stream] = 1'b1;
        end
      end
      if (strobe[stream]) begin
        word[stream] = samples[feed_phase][stream][feed_index[stream]];
        feed_index[stream]++;
        if (feed_repeat && feed_index[stream] == feed_length[stream]) feed_index[stream] = 0;
        if (config_shadow[0][stream]) restart_samples[stream]++;
      end
    end
    rx0_valid <= strobe[0];
    {rx0_q, rx0_i} <= word[0];
    rx1_valid <= strobe[1];
    {rx1_q, rx1_i} <= word[1];

    // The rate window runs from the first strobe until the first stream runs out.
    if (feed_active) begin
      if (!window_started) begin
        window_started = 1'b1;
        window_open = 1'b1;
        window_start = clk_cycle;
      end
      if (window_open) begin
        window_samples += longint'(strobe[0]) + longint'(strobe[1]);
        finished = 1'b0;
        for (int stream = 0; stream < 2; stream++)
          if (strobe[stream] && feed_index[stream] == feed_length[stream]) finished = 1'b1;
        if (finished) begin
          window_open = 1'b0;
          window_end = clk_cycle;
        end
      end
      if (feed_index[0] == feed_length[0] && feed_index[1] == feed_length[1]) feed_active = 1'b0;
    end
  end

  task automatic start_feed(input int phase);
    feed_phase = phase;
    for (int stream = 0; stream < 2; stream++) begin
      feed_index[stream] = 0;
      feed_length[stream] = int'(phase_count(phase, FIELD_SAMPLES + stream));
    end
    begin_feed();
  endtask

  // Samples first to last - 1 from phase A's buffer, for the streams set in the mask
  task automatic start_feed_range(input logic [1:0] streams, input int first, input int last);
    feed_phase = 0;
    for (int stream = 0; stream < 2; stream++) begin
      feed_index[stream] = streams[stream] ? first : 0;
      feed_length[stream] = streams[stream] ? last : 0;
    end
    begin_feed();
  endtask

  task automatic begin_feed();
    // Both accumulators start one step short, so both streams strobe on the first cycle.
    feed_accumulator[0] = RATE_CYCLES - 64;
    feed_accumulator[1] = RATE_CYCLES - 128;
    feed_owed = '{0, 0};
    burst_left = '{0, 0};
    window_started = 1'b0;
    window_open = 1'b0;
    window_samples = 0;
    feed_active = 1'b1;
  endtask

  task automatic finish_feed(input int phase);
    while (feed_active) @(posedge clk);
    if (window_started && !window_open && window_end >= window_start) begin
      phase_msps[phase] = real'(window_samples) * 1000.0
                        / (real'(window_end - window_start + 1) * real'(clk_high_ps + clk_low_ps) / 1000.0);
      phase_measured[phase] = 1'b1;
    end
    if (phase == phases - 1) ready_released = 1'b1;
  endtask

  task automatic wait_half_fed();
    while (feed_active && (2 * feed_index[0] < feed_length[0] || 2 * feed_index[1] < feed_length[1])) @(posedge clk);
    if (!feed_active) stop_run("the feed ended before half of phase A's samples, so the reset cannot fall mid-traffic");
  endtask

  // STREAM BOOKKEEPING
  function automatic void forget_slots(input int stream);
    for (int slot = 0; slot < 256; slot++) slot_known[stream][slot] = 1'b0;
  endfunction

  function automatic void restart_stream(input int stream);
    restart_samples[stream] = 0;
    records_since_restart[stream] = 0;
  endfunction

  task automatic apply_config(input int phase);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] enables_before;
    logic [1:0]  expected;
    for (int index = 0; index < int'(phase_count(phase, FIELD_WRITES)); index++) begin
      {address, data} = config_writes[phase][index];
      expected = address_mapped(address) ? OKAY : SLVERR;
      enables_before = config_shadow[0];
      write_expect(address, data, 4'hF, expected, $sformatf("phase %s config write %0d", phase_name(phase), index));
      for (int stream = 0; stream < 2; stream++)
        if (!enables_before[stream] && config_shadow[0][stream]) restart_stream(stream);
    end
  endtask

  // DRAIN
  task automatic read_pointers(output logic [31:0] pointers [2]);
    for (int stream = 0; stream < 2; stream++)
      read_okay(POINTERS_ADDRESS + 16'(4 * stream), pointers[stream], $sformatf("RECORD_POINTERS%0d", stream));
  endtask

  task automatic settle_pointers(input string what);
    logic [31:0] previous [2];
    logic [31:0] current [2];
    read_pointers(previous);
    for (int poll = 0; poll < 50; poll++) begin
      repeat (200) @(posedge clk);
      read_pointers(current);
      if (current == previous) return;
      previous = current;
    end
    report($sformatf("%s: the record pointers never settled", what));
  endtask

  task automatic drain(input int phase);
    while (feed_active) @(posedge clk);
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (long_wait()) repeat (LONG_PULSES_WAIT) @(posedge clk);
    if (test_name == "pool_joins") repeat (JOINS_WAIT) @(posedge clk);
    settle_pointers($sformatf("phase %s", phase_name(phase)));
  endtask

  // RESULT CHECKS
  task automatic check_records(input int phase, input int stream);
    logic [31:0] pointers;
    logic [63:0] value;
    logic [63:0] expected;
    bit          okay;
    int          total;
    int          length;
    int          first;
    int          slot;
    int          wrong;
    length = int'(phase_count(phase, FIELD_RECORDS + stream));
    total = record_base[stream] + length;
    read_okay(POINTERS_ADDRESS + 16'(4 * stream), pointers, $sformatf("RECORD_POINTERS%0d", stream));
    if (pointers[8:0] != 9'(total))
      report($sformatf("phase %s RECORD_POINTERS%0d write pointer: expected %0d, got %0d", phase_name(phase), stream, total % 512, pointers[8:0]));
    if (pointers[24:16] != 9'(total))
      report($sformatf("phase %s RECORD_POINTERS%0d read pointer: expected %0d, got %0d", phase_name(phase), stream, total % 512, pointers[24:16]));

    first = (total - 256 > record_base[stream]) ? total - 256 : record_base[stream];
    wrong = 0;
    for (int index = first; index < total; index++) begin
      slot = index % 256;
      expected = expected_records[phase][stream][index - record_base[stream]];
      read_record(stream, slot, value, okay);
      if (okay && value !== expected) begin
        wrong++;
        report($sformatf("phase %s record rx%0d[%0d] slot %0d: expected 0x%016h, got 0x%016h",
                         phase_name(phase), stream, index - record_base[stream], slot, expected, value));
      end
      slot_known[stream][slot] = 1'b1;
      slot_contents[stream][slot] = expected;
    end
    $display("CHECK %s phase %s records rx%0d: %0d of %0d compared, %0d wrong",
             test_name, phase_name(phase), stream, total - first, length, wrong);
    records_since_restart[stream] = total;
  endtask

  // The feed has stopped, so the context macro is read once for each low half and at no other time.
  task automatic check_contexts(input int phase);
    logic [31:0] mask;
    logic [63:0] value;
    logic [45:0] expected;
    bit          okay;
    int          wrong;
    longint      reads_before;
    mask = phase_count(phase, FIELD_CONTEXT_MASK);
    for (int stream = 0; stream < 2; stream++) begin
      if (!mask[stream]) continue;
      wrong = 0;
      reads_before = context_macro_reads;
      for (int subchannel = 0; subchannel < 16; subchannel++) begin
        read_context(16 * stream + subchannel, value, okay);
        expected = expected_contexts[phase][16 * stream + subchannel][45:0];
        if (okay && (value[45:0] !== expected || value[63:46] != 0)) begin
          wrong++;
          report($sformatf("phase %s context %0d (rx%0d subchannel %0d): expected 0x%012h, got 0x%08h_%08h",
                           phase_name(phase), 16 * stream + subchannel, stream, subchannel, expected, value[63:32], value[31:0]));
        end
      end
      if (bound_checks && context_macro_reads - reads_before != 16)
        report($sformatf("phase %s contexts rx%0d: %0d reads of the context macro for 16 readbacks",
                         phase_name(phase), stream, context_macro_reads - reads_before));
      $display("CHECK %s phase %s contexts rx%0d: 16 compared, %0d wrong", test_name, phase_name(phase), stream, wrong);
    end
  endtask

  // The tick counter holds the tick of either the last frame or the next one. Past the rate every
  // sample that is not dropped still goes into a frame.
  task automatic check_ticks(input int phase);
    logic [31:0] tick;
    logic [31:0] dropped;
    int          frames;
    int          per_frame;
    for (int stream = 0; stream < 2; stream++) begin
      if (feed_pattern == FEED_OVERLOAD && phase == 0) begin
        read_okay(SAMPLES_DROPPED_ADDRESS + 16'(4 * stream), dropped, $sformatf("SAMPLES_DROPPED%0d", stream));
        frames = (restart_samples[stream] - int'(dropped)) / 8;
      end else if (feed_pattern == FEED_OVERLOAD || phase_count(phase, FIELD_RECORDS + stream) == NOT_COMPARED)
        continue;
      else
        frames = restart_samples[stream] / 8;
      if (frames == 0) continue;
      per_frame = (stream == 0) ? 2 : 1;
      read_okay(TICK_ADDRESS + 16'(4 * stream), tick, $sformatf("TICK%0d", stream));
      if (tick_moved[stream]) tick -= tick_move_to - tick_move_at;
      if (tick != 32'(per_frame * frames) && tick != 32'(per_frame * (frames - 1)))
        report($sformatf("phase %s TICK%0d after %0d frames: expected %0d or %0d, got %0d",
                         phase_name(phase), stream, frames, per_frame * (frames - 1), per_frame * frames, tick));
    end
  endtask

  task automatic check_results(input int phase);
    logic [31:0] pointers [2];
    for (int stream = 0; stream < 2; stream++) begin
      if (phase_count(phase, FIELD_RECORDS + stream) != NOT_COMPARED)
        check_records(phase, stream);
      else begin
        read_pointers(pointers);
        records_since_restart[stream] = int'(pointers[stream][8:0]);
        forget_slots(stream);
      end
    end
    check_contexts(phase);
    check_ticks(phase);
    if (test_name == "pulse_merge") check_pulses(phase);
  endtask

  task automatic compare_event_list(input int phase, input int stream, input logic [63:0] got [$]);
    int length;
    int wrong;
    length = int'(phase_count(phase, FIELD_EVENTS + stream));
    wrong = 0;
    if (got.size() != length)
      report($sformatf("phase %s events rx%0d: expected %0d, got %0d", phase_name(phase), stream, length, got.size()));
    for (int index = 0; index < length && index < got.size(); index++)
      if (got[index] !== expected_events[phase][stream][index]) begin
        wrong++;
        report($sformatf("phase %s event rx%0d[%0d]: expected 0x%016h, got 0x%016h",
                         phase_name(phase), stream, index, expected_events[phase][stream][index], got[index]));
      end
    $display("CHECK %s phase %s events rx%0d: %0d expected, %0d received, %0d wrong",
             test_name, phase_name(phase), stream, length, got.size(), wrong);
  endtask

  // Under a held evt_ready every event leaves after the last feed, so the phases are told apart by count.
  task automatic compare_events();
    logic [63:0] all [$];
    logic [63:0] part [$];
    int          split;
    for (int stream = 0; stream < 2; stream++) begin
      if (ready_pattern == READY_HELD && phases == 2 && phase_count(0, FIELD_EVENTS + stream) != NOT_COMPARED) begin
        all = {received_events[0][stream], received_events[1][stream]};
        split = int'(phase_count(0, FIELD_EVENTS + stream));
        part.delete();
        for (int index = 0; index < split && index < all.size(); index++) part.push_back(all[index]);
        compare_event_list(0, stream, part);
        part.delete();
        for (int index = split; index < all.size(); index++) part.push_back(all[index]);
        if (phase_count(1, FIELD_EVENTS + stream) != NOT_COMPARED) compare_event_list(1, stream, part);
      end else
        for (int phase = 0; phase < phases; phase++)
          if (phase_count(phase, FIELD_EVENTS + stream) != NOT_COMPARED)
            compare_event_list(phase, stream, received_events[phase][stream]);
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [15:0] address;
    string       name;
    for (int word = WORD_SAMPLES_DROPPED; word <= WORD_EVENTS_DROPPED; word++) begin
      address = SAMPLES_DROPPED_ADDRESS + 16'(4 * (word - WORD_SAMPLES_DROPPED));
      case (word)
        WORD_SAMPLES_DROPPED:     name = "SAMPLES_DROPPED0";
        WORD_SAMPLES_DROPPED + 1: name = "SAMPLES_DROPPED1";
        WORD_PULSES_DROPPED:      name = "PULSES_DROPPED0";
        WORD_PULSES_DROPPED + 1:  name = "PULSES_DROPPED1";
        default:                  name = "EVENTS_DROPPED";
      endcase
      read_okay(address, value, name);
      if (counts[word] != NOT_COMPARED && value != counts[word])
        report($sformatf("%s at end: expected %0d, got %0d", name, counts[word], value));
      else if (counts[word] == NOT_COMPARED && feed_pattern != FEED_OVERLOAD
               && word < WORD_PULSES_DROPPED && value != 0)
        report($sformatf("%s at end: %0d samples dropped at the full rate", name, value));
      $display("CHECK %s %s = %0d", test_name, name, value);
    end
  endtask

  // irq is registered in the core, so it follows STATUS and IRQ_ENABLE a few clk cycles later.
  task automatic check_irq(input string what);
    logic [31:0] status;
    logic [31:0] enables;
    repeat (8) @(posedge clk);
    read_okay(STATUS_ADDRESS, status, "STATUS");
    read_okay(IRQ_ENABLE_ADDRESS, enables, "IRQ_ENABLE");
    repeat (8) @(posedge clk);
    if (irq !== |(status[5:0] & enables[5:0]))
      report($sformatf("%s: irq %0b with STATUS 0x%02h and IRQ_ENABLE 0x%02h", what, irq, status[5:0], enables[5:0]));
  endtask

  // RESETS
  task automatic power_on_reset();
    monitors_on = 1'b0;
    event_stalled = 1'b0;
    drive_rst_n = 1'b0;
    drive_aresetn = 1'b0;
    repeat (32) @(posedge clk);
    drive_rst_n = 1'b1;
    drive_aresetn = 1'b1;
    shadow_reset();
    for (int stream = 0; stream < 2; stream++) restart_stream(stream);
    repeat (8) @(posedge clk);
    monitors_on = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  task automatic check_config_registers(input string what);
    read_expect(ID_ADDRESS, ID_VALUE, {what, " ID"});
    for (int index = 0; index < CONFIG_COUNT; index++)
      read_expect(config_address(index), config_shadow[index], {what, " ", config_name(index)});
  endtask

  task automatic check_core_cleared(input string what);
    read_expect(STATUS_ADDRESS, 32'h0, {what, " STATUS"});
    for (int index = 0; index < 9; index++)
      read_expect(SAMPLES_DROPPED_ADDRESS + 16'(4 * index), 32'h0, $sformatf("%s core register 0x%04h", what, SAMPLES_DROPPED_ADDRESS + 16'(4 * index)));
  endtask

  // The core reset falls in the cycle after the AR handshake of a record read, which must end in
  // SLVERR or in the slot's true contents, never in a hang or another request's data.
  task automatic core_reset_in_traffic();
    int          stream;
    int          record_ticket;
    int          rise_ticket;
    int          inside_ticket;
    longint      mark;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  in_flight_response;
    logic [31:0] in_flight_data;
    bit          config_read_fit;

    stream = config_shadow[0][0] ? 0 : 1;
    wait_half_fed();
    @(posedge aclk);
    axi_read_issue(record_address(stream, 0), record_ticket);
    drive_rst_n = 1'b0;
    mark = clk_cycle;
    event_phase = 1;
    core_zone_from = mark;
    core_zone_to = mark + 16;
    core_quiet_from = mark + 5;
    core_quiet_to = mark + 10;
    config_read_fit = 1'b0;

    fork
      begin
        axi_read_wait(record_ticket, data, response);
        in_flight_response = response;
        in_flight_data = data;
        if (response != SLVERR && response != OKAY)
          report($sformatf("record read in flight at the core reset: response %0d, %0d clk cycles after its AR handshake",
                           response, clk_cycle - mark));
        if (clk_cycle + 4 <= mark + 8) begin
          config_read_fit = 1'b1;
          read_expect(CTRL_ADDRESS, config_shadow[0], "CTRL during the core reset");
        end
      end
      begin
        while (clk_cycle < mark + 7) @(posedge clk);
        feed_active = 1'b0;
        @(posedge clk);
        drive_rst_n = 1'b1;
        axi_read_issue(POINTERS_ADDRESS + 16'(4 * stream), rise_ticket);
      end
      begin
        while (clk_cycle < mark + 10) @(posedge clk);
        if (!aclk) @(posedge aclk);
        axi_read_issue(TICK_ADDRESS + 16'(4 * stream), inside_ticket);
      end
    join

    axi_read_wait(rise_ticket, data, response);
    $display("CHECK %s RECORD_POINTERS%0d read as rst_n rose: response %0d data 0x%08h", test_name, stream, response, data);
    if (response == OKAY && data != 0)
      report($sformatf("RECORD_POINTERS%0d read as rst_n rose: expected 0 or SLVERR, got 0x%08h", stream, data));
    else if (response != OKAY && response != SLVERR)
      report($sformatf("RECORD_POINTERS%0d read as rst_n rose: response %0d", stream, response));
    axi_read_wait(inside_ticket, data, response);
    $display("CHECK %s TICK%0d read as the core left reset: response %0d data 0x%08h", test_name, stream, response, data);
    if (response == OKAY && data != 0)
      report($sformatf("TICK%0d read as the core left reset: expected 0 or SLVERR, got 0x%08h", stream, data));
    else if (response != OKAY && response != SLVERR)
      report($sformatf("TICK%0d read as the core left reset: response %0d", stream, response));
    if (!config_read_fit)
      $display("NOTE %s the SLVERR came too late for a configuration read inside the 8-cycle core reset", test_name);

    // An OKAY answer to the aborted read must be the slot's real contents. The records memory is
    // not reset and nothing writes it before phase B, so a read after the reset sees the same word.
    if (in_flight_response == OKAY) begin
      while (clk_cycle < mark + 16) @(posedge clk);
      read_expect(record_address(stream, 0), in_flight_data, "RECORD slot 0 after the core reset, against the read in flight at the reset");
    end

    while (clk_cycle < mark + 24) @(posedge clk);
    for (int restarted = 0; restarted < 2; restarted++)
      if (config_shadow[0][restarted]) restart_stream(restarted);
    check_config_registers("after the core reset");
    check_core_cleared("after the core reset");
  endtask

  task automatic fabric_reset_in_traffic();
    longint mark;
    wait_half_fed();
    @(posedge aclk);
    drive_aresetn = 1'b0;
    mark = aclk_cycle;
    event_phase = 1;
    fabric_quiet_from = mark + 4;
    fabric_quiet_to = mark + 6;
    repeat (3) @(posedge aclk);
    feed_active = 1'b0;
    @(posedge aclk);
    drive_aresetn = 1'b1;
    shadow_reset();
    read_expect(DET_FACTOR_ADDRESS, config_reset(2), "first access after aresetn rose, DET_FACTOR");
    check_config_registers("after the fabric reset");
    read_expect(TPL_COMMIT_ADDRESS, 32'h0, "after the fabric reset TPL_COMMIT");
    read_response(STATUS_ADDRESS, OKAY, "after the fabric reset STATUS");
  endtask

  // READBACK PROBES
  // A slot below the write pointer is current. The slot at the pointer may still hold its old
  // record, a record of the run below it, or after a join old contents of another slot.
  bit  probes_on = 1'b0;
  int  probes_current = 0;
  int  probes_reserved = 0;
  int  probes_old = 0;
  int  probes_new = 0;
  int  probes_moved = 0;
  int  probes_unknown = 0;

  // The join cases probe often enough to meet their joins. record_moves probes only rx1, the
  // stream whose records a join lowers there.
  function automatic bit probes_moves();
    return test_name == "record_moves" || test_name == "move_batches";
  endfunction

  function automatic bit probes_wanted();
    return test_name == "readback" || probes_moves();
  endfunction

  function automatic bit [1:0] probe_streams();
    return (test_name == "record_moves") ? 2'b10 : 2'b11;
  endfunction

  function automatic bit moved_copy(input int phase, input int stream, input int index, input logic [63:0] value);
    logic [63:0] earlier;
    for (int below = index - 16; below < index; below++)
      if (expected_record(phase, stream, below, earlier) && value === earlier) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit expected_record(input int phase, input int stream, input int index, output logic [63:0] value);
    int local_index;
    if (index < 0) return 1'b0;
    if (index < record_base[stream]) begin
      if (phase == 1 && action == ACTION_CONTINUE && phase_count(0, FIELD_RECORDS + stream) != NOT_COMPARED
          && index < int'(phase_count(0, FIELD_RECORDS + stream))) begin
        value = expected_records[0][stream][index];
        return 1'b1;
      end
      return 1'b0;
    end
    if (phase_count(phase, FIELD_RECORDS + stream) == NOT_COMPARED) return 1'b0;
    local_index = index - record_base[stream];
    if (local_index >= int'(phase_count(phase, FIELD_RECORDS + stream))) return 1'b0;
    value = expected_records[phase][stream][local_index];
    return 1'b1;
  endfunction

  task automatic probe_slot(input int phase, input int stream, input bit reserved);
    logic [31:0] opening;
    logic [31:0] closing;
    logic [8:0]  delta;
    logic [63:0] value;
    logic [63:0] fresh;
    logic [63:0] old;
    logic [63:0] later;
    bit          okay;
    bit          have_fresh;
    bit          have_old;
    bit          matched;
    int          written;
    int          finished;
    int          index;
    int          slot;

    read_okay(POINTERS_ADDRESS + 16'(4 * stream), opening, $sformatf("RECORD_POINTERS%0d", stream));
    delta = opening[8:0] - 9'(records_since_restart[stream]);
    written = records_since_restart[stream] + int'(delta);
    index = reserved ? written : written - 1;
    if (index < 0) return;
    slot = index % 256;
    read_record(stream, slot, value, okay);
    read_okay(POINTERS_ADDRESS + 16'(4 * stream), closing, $sformatf("RECORD_POINTERS%0d", stream));
    delta = closing[8:0] - opening[8:0];
    finished = written + int'(delta);
    if (!okay) return;

    have_fresh = expected_record(phase, stream, index, fresh);
    if (index >= 256) have_old = expected_record(phase, stream, index - 256, old);
    else begin
      have_old = slot_known[stream][slot];
      old = slot_contents[stream][slot];
    end

    if (!reserved) begin
      probes_current++;
      if (!have_fresh) return;
      matched = (value === fresh);
      for (int overwrite = index + 256; overwrite < finished + 16; overwrite += 256)
        if (expected_record(phase, stream, overwrite, later) && value === later) matched = 1'b1;
      if (!matched)
        report($sformatf("phase %s readback of current rx%0d slot %0d (record %0d, write pointer %0d): expected 0x%016h, got 0x%016h",
                         phase_name(phase), stream, slot, index - record_base[stream], written, fresh, value));
      return;
    end

    probes_reserved++;
    if (have_fresh && value === fresh) probes_new++;
    else if (have_old && value === old) probes_old++;
    else if (moved_copy(phase, stream, index, value)) probes_moved++;
    else if (have_fresh && have_old)
      report($sformatf("phase %s readback of reserved rx%0d slot %0d: expected old 0x%016h or new 0x%016h, got 0x%016h",
                       phase_name(phase), stream, slot, old, fresh, value));
    else if (have_old && phase_count(phase, FIELD_RECORDS + stream) != NOT_COMPARED)
      report($sformatf("phase %s readback of unwritten rx%0d slot %0d: expected old 0x%016h, got 0x%016h",
                       phase_name(phase), stream, slot, old, value));
    else if (have_fresh && (value[31:0] === fresh[31:0] || value[63:32] === fresh[63:32]))
      report($sformatf("phase %s readback of reserved rx%0d slot %0d: halves of two records, new record 0x%016h, got 0x%016h",
                       phase_name(phase), stream, slot, fresh, value));
    else probes_unknown++;
  endtask

  task automatic run_probes(input int phase);
    int round;
    round = 0;
    while (probes_on) begin
      for (int waited = 0; waited < (probes_moves() ? MOVE_PROBE_INTERVAL : PROBE_INTERVAL) && probes_on; waited++)
        @(posedge clk);
      if (!probes_on) break;
      for (int stream = 0; stream < 2; stream++)
        if (probe_streams()[stream] && feed_length[stream] > 0 && config_shadow[0][stream]) probe_slot(phase, stream, round[0]);
      round++;
    end
  endtask

  task automatic feed_until_done(input int phase);
    if (probes_wanted()) begin
      probes_on = 1'b1;
      fork
        run_probes(phase);
        begin
          finish_feed(phase);
          probes_on = 1'b0;
        end
      join
    end else
      finish_feed(phase);
  endtask

  task automatic feed_until_half(input int phase);
    if (probes_wanted()) begin
      probes_on = 1'b1;
      fork
        run_probes(phase);
        begin
          wait_half_fed();
          probes_on = 1'b0;
        end
      join
    end
  endtask

  // OVERLOAD
  task automatic check_overload(input int phase);
    logic [31:0] status;
    logic [31:0] dropped;
    read_okay(STATUS_ADDRESS, status, "STATUS");
    for (int stream = 0; stream < 2; stream++) begin
      if (phase_count(phase, FIELD_SAMPLES + stream) == 0 || !config_shadow[0][stream]) continue;
      if (!status[2 + stream])
        report($sformatf("phase %s overload: STATUS rx%0d_sample_drop clear, STATUS 0x%02h", phase_name(phase), stream, status[5:0]));
      read_okay(SAMPLES_DROPPED_ADDRESS + 16'(4 * stream), dropped, $sformatf("SAMPLES_DROPPED%0d", stream));
      if (dropped == 0) report($sformatf("phase %s overload: SAMPLES_DROPPED%0d is 0", phase_name(phase), stream));
    end
  endtask

  task automatic check_event_drops();
    logic [31:0] status;
    logic [31:0] dropped;
    int          received;
    read_okay(EVENTS_DROPPED_ADDRESS, dropped, "EVENTS_DROPPED");
    read_okay(STATUS_ADDRESS, status, "STATUS");
    received = 0;
    for (int phase = 0; phase < 2; phase++)
      for (int stream = 0; stream < 2; stream++) received += received_events[phase][stream].size();
    if (status[1] != (dropped != 0))
      report($sformatf("event_drop %0b with EVENTS_DROPPED %0d", status[1], dropped));
    if (dropped != 0 && received < EVENT_STORAGE)
      report($sformatf("events were dropped with evt_ready held low, but only %0d came out, not the %0d the FIFO and skid buffer hold",
                       received, EVENT_STORAGE));
    if (dropped == 0 && received <= EVENT_STORAGE)
      report($sformatf("only %0d events with evt_ready held low, so the event FIFO never filled", received));
    $display("CHECK %s events with evt_ready held: %0d received, %0d dropped", test_name, received, dropped);
  endtask

  // W1C on the sticky bits, and irq against every single enable.
  task automatic check_status_clearing();
    logic [31:0] status;
    logic [31:0] now;
    read_okay(STATUS_ADDRESS, status, "STATUS");
    if (status[5:1] == 0) report("overload: no sticky STATUS bit to clear");
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      write_expect(IRQ_ENABLE_ADDRESS, 32'(1) << bit_index, 4'hF, OKAY, "IRQ_ENABLE");
      repeat (8) @(posedge clk);
      if (irq !== status[bit_index])
        report($sformatf("irq %0b with STATUS 0x%02h and IRQ_ENABLE 0x%02h", irq, status[5:0], 6'(1 << bit_index)));
    end
    write_expect(IRQ_ENABLE_ADDRESS, 32'h3F, 4'hF, OKAY, "IRQ_ENABLE");
    write_expect(STATUS_ADDRESS, 32'h0, 4'hF, OKAY, "STATUS");
    read_expect(STATUS_ADDRESS, status, "STATUS after writing zeros");
    for (int bit_index = 1; bit_index < 6; bit_index++) begin
      if (!status[bit_index]) continue;
      write_expect(STATUS_ADDRESS, 32'(1) << bit_index, 4'hF, OKAY, "STATUS");
      status[bit_index] = 1'b0;
      read_okay(STATUS_ADDRESS, now, "STATUS");
      if (now[5:0] !== status[5:0])
        report($sformatf("STATUS after W1C of bit %0d: expected 0x%02h, got 0x%02h", bit_index, status[5:0], now[5:0]));
      repeat (8) @(posedge clk);
      if (irq !== |now[5:0])
        report($sformatf("irq %0b after W1C with STATUS 0x%02h and IRQ_ENABLE 0x3F", irq, now[5:0]));
    end
    write_expect(IRQ_ENABLE_ADDRESS, 32'h0, 4'hF, OKAY, "IRQ_ENABLE");
  endtask

  // REGISTER CHECKS
  task automatic check_register_map();
    logic [31:0] data;
    logic [63:0] original;
    logic [63:0] rewritten;
    logic [15:0] unmapped [24];
    logic [1:0]  response;
    logic [31:0] values [4];
    bit          okay;
    int          write_ticket;
    int          read_ticket;
    logic [15:0] address;

    // reset values
    check_config_registers("reset value");
    read_expect(TPL_COMMIT_ADDRESS, 32'h0, "reset value TPL_COMMIT");
    check_core_cleared("reset value");
    read_context(0, original, okay);
    if (okay && original[63:46] != 0) report($sformatf("CONTEXT_HIGH reserved bits 31:14 read 0x%05h", original[63:46]));

    // read-only registers
    write_expect(ID_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "ID");
    read_expect(ID_ADDRESS, ID_VALUE, "ID after a write");
    for (int index = 0; index < 10; index++) begin
      address = STATUS_ADDRESS + 16'(4 * index);
      write_expect(address, (index == 0) ? 32'h0000_0001 : 32'hFFFF_FFFF, 4'hF, OKAY, "read-only core register");
      read_expect(address, 32'h0, "read-only core register after a write");
    end
    read_record(1, 37, original, okay);
    write_expect(record_address(1, 37), 32'hA5A5_A5A5, 4'hF, OKAY, "RECORD");
    write_expect(record_address(1, 37) + 16'd4, 32'h5A5A_5A5A, 4'hF, OKAY, "RECORD_HIGH");
    read_record(1, 37, rewritten, okay);
    if (okay && rewritten !== original) report($sformatf("RECORD rx1 slot 37 changed by a write: 0x%016h to 0x%016h", original, rewritten));
    read_context(21, original, okay);
    write_expect(context_address(21), 32'hA5A5_A5A5, 4'hF, OKAY, "CONTEXT");
    write_expect(context_address(21) + 16'd4, 32'h5A5A_5A5A, 4'hF, OKAY, "CONTEXT_HIGH");
    read_context(21, rewritten, okay);
    if (okay && rewritten !== original) report($sformatf("CONTEXT 21 changed by a write: 0x%016h to 0x%016h", original, rewritten));

    // high halves from the last low read
    check_latch_pairs();

    // write masks
    values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        write_expect(config_address(index), values[pattern], 4'hF, OKAY, config_name(index));
        read_expect(config_address(index), values[pattern] & config_mask(index), $sformatf("%s mask", config_name(index)));
      end
      if (index == 1 && irq !== 1'b0) report("irq high with STATUS clear");
    end

    // byte enables
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        write_expect(config_address(index), 32'hFFFF_FFFF, 4'hF, OKAY, config_name(index));
        write_expect(config_address(index), 32'h0000_0000, 4'(1 << lane), OKAY, config_name(index));
        read_expect(config_address(index), config_shadow[index], $sformatf("%s wstrb 0x%01h", config_name(index), 4'(1 << lane)));
        write_expect(config_address(index), 32'h0000_0000, 4'h0, OKAY, config_name(index));
        read_expect(config_address(index), config_shadow[index], $sformatf("%s wstrb 0x0", config_name(index)));
      end
      write_expect(config_address(index), 32'h0000_0000, 4'hF, OKAY, config_name(index));
      write_expect(config_address(index), 32'hFFFF_FFFF, 4'b1010, OKAY, config_name(index));
      read_expect(config_address(index), config_shadow[index], $sformatf("%s wstrb 0xa", config_name(index)));
      write_expect(config_address(index), config_reset(index), 4'hF, OKAY, config_name(index));
    end

    // unmapped addresses
    unmapped = '{16'h000C, 16'h0028, 16'h002C, 16'h0080, 16'h00FC, 16'h0180, 16'h01FC, 16'h0228,
                 16'h022C, 16'h0400, 16'h07FC, 16'h0900, 16'h0904, 16'h0FFC, 16'h2000, 16'h2004,
                 16'h4004, 16'h4010, 16'h8104, 16'h8200, 16'h8800, 16'h9000, 16'hC024, 16'hFFFC};
    foreach (unmapped[index]) begin
      read_response(unmapped[index], SLVERR, "unmapped");
      write_expect(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped");
    end
    check_config_registers("after writes to unmapped addresses");
    read_expect(TPL_COMMIT_ADDRESS, 32'h0, "after writes to unmapped addresses TPL_COMMIT");
    check_core_cleared("after writes to unmapped addresses");

    // read and write in one cycle
    for (int index = 0; index < CONFIG_COUNT; index += 6) begin
      @(posedge aclk);
      fork
        axi_write_issue(config_address(index), 32'h5A5A_5A5A ^ 32'(index * 32'h0101_0101), 4'hF, write_ticket);
        axi_read_issue(config_address(index), read_ticket);
      join
      axi_write_wait(write_ticket, response);
      if (response != OKAY) report($sformatf("%s write beside a read: response %0d", config_name(index), response));
      else shadow_write(config_address(index), 32'h5A5A_5A5A ^ 32'(index * 32'h0101_0101), 4'hF);
      axi_read_wait(read_ticket, data, response);
      if (response != OKAY || data !== config_shadow[index])
        report($sformatf("%s read in the cycle of a write: expected 0x%08h, got 0x%08h response %0d",
                         config_name(index), config_shadow[index], data, response));
      write_expect(config_address(index), config_reset(index), 4'hF, OKAY, config_name(index));
    end
    write_expect(CTRL_ADDRESS, 32'h0, 4'hF, OKAY, "CTRL");
  endtask

  // Contents are unknown here, so each high half is compared with the one read at its own offset.
  task automatic check_latch_pairs();
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] first_context;
    logic [63:0] second_context;
    bit          okay;
    read_record(0, 3, first, okay);
    read_record(1, 200, second, okay);
    read_context(2, first_context, okay);
    read_context(29, second_context, okay);
    read_expect(record_address(0, 3), first[31:0], "RECORD rx0 slot 3");
    read_expect(record_address(1, 200) + 16'd4, first[63:32], "RECORD_HIGH at another offset");
    read_expect(context_address(29), second_context[31:0], "CONTEXT 29");
    read_expect(record_address(0, 3) + 16'd4, first[63:32], "RECORD_HIGH after a CONTEXT read");
    read_expect(context_address(2) + 16'd4, second_context[63:32], "CONTEXT_HIGH at another offset");
    read_expect(record_address(1, 200), second[31:0], "RECORD rx1 slot 200");
    read_expect(context_address(2), first_context[31:0], "CONTEXT 2");
    read_expect(record_address(0, 3) + 16'd4, second[63:32], "RECORD_HIGH at another offset");
    read_expect(context_address(29) + 16'd4, first_context[63:32], "CONTEXT_HIGH at another offset");
  endtask

  // With the core held in reset no commit can be applied, so the pending bits read back exactly.
  task automatic check_core_held_in_reset();
    localparam int HOLD_CYCLES = 4000;
    localparam int SHORT_HOLD_CYCLES = 200;
    longint mark;
    @(posedge clk);
    drive_rst_n = 1'b0;
    mark = clk_cycle;
    core_zone_from = mark;
    core_zone_to = mark + HOLD_CYCLES + 16;
    core_quiet_from = mark + 5;
    core_quiet_to = mark + HOLD_CYCLES + 2;
    repeat (16) @(posedge clk);

    for (int index = 0; index < 10; index++)
      read_response(STATUS_ADDRESS + 16'(4 * index), SLVERR, "core register in reset");
    read_response(context_address(5), SLVERR, "CONTEXT in reset");
    read_response(record_address(0, 9), SLVERR, "RECORD in reset");
    read_response(record_address(0, 9) + 16'd4, OKAY, "RECORD_HIGH in reset");
    write_expect(STATUS_ADDRESS, 32'h3E, 4'hF, SLVERR, "STATUS in reset");
    write_expect(SAMPLES_DROPPED_ADDRESS, 32'h1, 4'hF, SLVERR, "SAMPLES_DROPPED0 in reset");
    check_config_registers("with the core in reset");

    write_expect(TEMPLATE_BASE + 16'h0020, 32'h0123_0045, 4'hF, OKAY, "TPL_WIDTH(2)");
    write_expect(TEMPLATE_BASE + 16'h002C, 32'h8005_0103, 4'hF, OKAY, "TPL_MATCH(2)");
    write_expect(TEMPLATE_BASE + 16'h0050, 32'h0456_0078, 4'hF, OKAY, "TPL_WIDTH(5)");
    write_expect(TPL_COMMIT_ADDRESS, 32'h24, 4'hF, OKAY, "TPL_COMMIT");
    read_expect(TPL_COMMIT_ADDRESS, 32'h24, "TPL_COMMIT pending with the core in reset");
    write_expect(TPL_COMMIT_ADDRESS, 32'h81, 4'hF, OKAY, "TPL_COMMIT");
    read_expect(TPL_COMMIT_ADDRESS, 32'hA5, "TPL_COMMIT pending with the core in reset");
    write_expect(TPL_COMMIT_ADDRESS, 32'h5A, 4'hF, OKAY, "TPL_COMMIT");
    read_expect(TPL_COMMIT_ADDRESS, 32'hFF, "TPL_COMMIT pending with the core in reset");

    if (clk_cycle > mark + HOLD_CYCLES) stop_run("the checks inside the held core reset took longer than the reset");
    while (clk_cycle < mark + HOLD_CYCLES) @(posedge clk);
    release_core_reset(1'b0);
    repeat (16) @(posedge clk);

    wait_commits_applied("after the core left reset");
    check_config_registers("after the template commit");
    check_core_cleared("after the held core reset");

    // The apply strobe lasts two clk cycles and the fabric takes it at whichever holds the aclk
    // edge, so a second reset is left on the other aclk phase with every template pending.
    @(posedge clk);
    drive_rst_n = 1'b0;
    mark = clk_cycle;
    core_zone_from = mark;
    core_zone_to = mark + SHORT_HOLD_CYCLES + 16;
    core_quiet_from = mark + 5;
    core_quiet_to = mark + SHORT_HOLD_CYCLES + 2;
    repeat (16) @(posedge clk);
    write_expect(TPL_COMMIT_ADDRESS, 32'hFF, 4'hF, OKAY, "TPL_COMMIT");
    read_expect(TPL_COMMIT_ADDRESS, 32'hFF, "TPL_COMMIT pending with the core in reset");
    if (clk_cycle > mark + SHORT_HOLD_CYCLES) stop_run("the commit inside the short core reset took longer than the reset");
    while (clk_cycle < mark + SHORT_HOLD_CYCLES) @(posedge clk);
    release_core_reset(1'b1);
    repeat (16) @(posedge clk);
    wait_commits_applied("after the core left reset on the other aclk phase");
    check_core_cleared("after the short core reset");
  endtask

  // rst_n rises after a clk edge at which aclk has just risen (phase 1) or has not (phase 0).
  task automatic release_core_reset(input bit aclk_phase);
    do @(posedge clk); while (aclk !== aclk_phase);
    drive_rst_n = 1'b1;
  endtask

  task automatic wait_commits_applied(input string what);
    logic [31:0] data;
    logic [1:0]  response;
    data = 32'hFFFF_FFFF;
    for (int poll = 0; poll < 64 && data != 0; poll++) begin
      axi_read(TPL_COMMIT_ADDRESS, data, response);
      if (response != OKAY) report($sformatf("TPL_COMMIT read: response %0d", response));
    end
    if (data != 0) report($sformatf("TPL_COMMIT still pending 0x%02h long %s", data[7:0], what));
  endtask

  // The high halves come from the latch of the last low read of their kind, whatever their offset.
  task automatic check_high_latches();
    int          stream;
    int          slots [2];
    int          contexts [2];
    int          found;
    int          last;
    logic [31:0] mask;
    logic [63:0] records [2];
    logic [63:0] words [2];

    found = 0;
    for (int candidate = 0; candidate < 2 && found < 2; candidate++) begin
      found = 0;
      stream = candidate;
      for (int slot = 0; slot < 256 && found < 2; slot++)
        if (slot_known[candidate][slot] && (found == 0 || slot_contents[candidate][slot][63:32] != records[0][63:32])) begin
          slots[found] = slot;
          records[found] = slot_contents[candidate][slot];
          found++;
        end
    end
    if (found < 2) begin
      report("latch check: no two known records with different high words");
      return;
    end

    last = phases - 1;
    mask = phase_count(last, FIELD_CONTEXT_MASK);
    found = 0;
    for (int candidate = 0; candidate < 2 && found < 2; candidate++) begin
      if (!mask[candidate]) continue;
      found = 0;
      for (int subchannel = 0; subchannel < 16 && found < 2; subchannel++)
        if (found == 0 || expected_contexts[last][16 * candidate + subchannel][45:32] != words[0][45:32]) begin
          contexts[found] = 16 * candidate + subchannel;
          words[found] = 64'(expected_contexts[last][16 * candidate + subchannel][45:0]);
          found++;
        end
    end
    if (found < 2) begin
      report("latch check: no two known contexts with different high bits");
      return;
    end

    read_expect(record_address(stream, slots[0]), records[0][31:0], "latch check RECORD");
    read_expect(record_address(stream, slots[1]) + 16'd4, records[0][63:32], "RECORD_HIGH at another offset");
    read_expect(record_address(1 - stream, 255) + 16'd4, records[0][63:32], "RECORD_HIGH of the other stream");
    read_expect(context_address(contexts[0]), words[0][31:0], "latch check CONTEXT");
    read_expect(record_address(stream, slots[1]) + 16'd4, records[0][63:32], "RECORD_HIGH after a CONTEXT read");
    read_expect(context_address(contexts[1]) + 16'd4, words[0][63:32], "CONTEXT_HIGH at another offset");
    read_expect(record_address(stream, slots[1]), records[1][31:0], "latch check RECORD");
    read_expect(context_address(contexts[1]) + 16'd4, words[0][63:32], "CONTEXT_HIGH after a RECORD read");
    read_expect(record_address(stream, slots[0]) + 16'd4, records[1][63:32], "RECORD_HIGH at another offset");
    read_expect(context_address(contexts[1]), words[1][31:0], "latch check CONTEXT");
    read_expect(context_address(contexts[0]) + 16'd4, words[1][63:32], "CONTEXT_HIGH at another offset");
  endtask

  // QUICK RE-ENABLE
  // Each round feeds the same fresh run of one stream and compares it with the model. Between rounds
  // the tail keeps pulses open and frames in the bank, and the stream is disabled and at once enabled
  // again. The disable moves by two clk cycles a round across a frame of the tail, and the next run's
  // first sample by as much against the closed records in the matcher. The last round also enables
  // the other stream, with the first one already enabled, and feeds both the same run.
  // In matcher_restart the enable waits until the matcher is busy with the records that the disable
  // closed, two clk cycles longer each round, so that over nine rounds it meets every stage of a
  // record's match. No sample follows until TICK and RECORD_POINTERS have been seen at 0, since the
  // run's first frame restarts the stream again and would hide a matcher that went on.
  task automatic check_quick_reenable();
    int          stream;
    int          run_length;
    int          tail_length;
    int          repeats;
    int          disable_ticket;
    int          enable_ticket;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] enable_word;
    logic [1:0]  response;
    logic [1:0]  fed;

    stream      = int'(counts[WORD_REENABLE_STREAM]);
    run_length  = int'(counts[WORD_REENABLE_RUN]);
    tail_length = int'(counts[WORD_REENABLE_TAIL]);
    repeats     = int'(counts[WORD_REENABLE_REPEATS]);
    enable_word = 32'(1) << stream;
    for (int index = 0; index < run_length + tail_length; index++) begin
      samples[0][0][index] = reenable_samples[index];
      samples[0][1][index] = reenable_samples[index];
    end

    for (int index = 0; index < int'(counts[WORD_REENABLE_WRITES]); index++) begin
      {address, data} = reenable_writes[index];
      write_expect(address, data, 4'hF, OKAY, $sformatf("re-enable config write %0d", index));
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    write_expect(CTRL_ADDRESS, enable_word, 4'hF, OKAY, "CTRL enable");

    for (int round = 0; round <= repeats; round++) begin
      fed = enable_word[1:0];
      if (round == repeats) begin
        write_expect(CTRL_ADDRESS, 32'h3, 4'hF, OKAY, "CTRL enable of both streams");
        fed = 2'b11;
      end
      repeat (2 * round) @(posedge clk);
      start_feed_range(fed, 0, run_length);
      while (feed_active) @(posedge clk);
      repeat (DRAIN_CYCLES) @(posedge clk);

      // The pointers are read once, without waiting for them to settle, since a matcher that has
      // run past the write pointer goes round the ring and meets it again.
      check_reenable_run(stream, round);
      if (round == repeats) break;

      // Samples that arrive between the two writes would be ignored or belong to the old run, so
      // the feed stops once the disable is accepted.
      start_feed_range(enable_word[1:0], run_length, run_length + tail_length);
      while (feed_active && feed_index[stream] < run_length + tail_length - REENABLE_LEAD) @(posedge clk);
      repeat (2 * round) @(posedge clk);
      axi_write_issue(CTRL_ADDRESS, 32'h0, 4'hF, disable_ticket);
      feed_active = 1'b0;
      if (test_name == "matcher_restart") repeat (MATCHER_RESTART_WAIT + 2 * round) @(posedge clk);
      axi_write_issue(CTRL_ADDRESS, enable_word, 4'hF, enable_ticket);
      axi_write_wait(disable_ticket, response);
      if (response != OKAY) report($sformatf("re-enable round %0d CTRL disable: response %0d", round, response));
      axi_write_wait(enable_ticket, response);
      if (response != OKAY) report($sformatf("re-enable round %0d CTRL enable: response %0d", round, response));
      if (test_name == "matcher_restart" || test_name == "restart_discard")
        check_restart_state($sformatf("the re-enable of round %0d", round));
    end
    check_reenable_other(1 - stream);
  endtask

  task automatic check_reenable_other(input int stream);
    logic [31:0] dropped;
    logic [63:0] value;
    bit          okay;
    int          wrong;
    wrong = 0;
    for (int subchannel = 0; subchannel < 16; subchannel++) begin
      read_context(16 * stream + subchannel, value, okay);
      if (okay && (value[45:0] !== reenable_contexts[16 * stream + subchannel][45:0] || value[63:46] != 0)) begin
        wrong++;
        report($sformatf("re-enable last round context rx%0d subchannel %0d: expected 0x%012h, got 0x%08h_%08h",
                         stream, subchannel, reenable_contexts[16 * stream + subchannel][45:0], value[63:32], value[31:0]));
      end
    end
    for (int counter = 0; counter < 2; counter++) begin
      read_okay(SAMPLES_DROPPED_ADDRESS + 16'(4 * counter), dropped, $sformatf("SAMPLES_DROPPED%0d", counter));
      if (dropped != 0) begin
        wrong++;
        report($sformatf("SAMPLES_DROPPED%0d after the re-enable rounds: %0d samples dropped at the full rate", counter, dropped));
      end
    end
    $display("CHECK %s re-enable last round rx%0d, enabled in rx%0d's traffic: 16 contexts and drop counters, %0d wrong",
             test_name, stream, 1 - stream, wrong);
  endtask

  task automatic check_reenable_run(input int stream, input int round);
    logic [31:0] pointers;
    logic [31:0] tick;
    logic [63:0] value;
    bit          okay;
    int          records;
    int          frames;
    int          per_frame;
    int          wrong;
    records = int'(counts[WORD_REENABLE_RECORDS]);
    wrong = 0;

    read_okay(POINTERS_ADDRESS + 16'(4 * stream), pointers, $sformatf("RECORD_POINTERS%0d", stream));
    if (pointers[8:0] != 9'(records) || pointers[24:16] != 9'(records)) begin
      wrong++;
      report($sformatf("re-enable round %0d RECORD_POINTERS%0d: expected %0d written and matched, got %0d and %0d",
                       round, stream, records, pointers[8:0], pointers[24:16]));
    end

    for (int slot = 0; slot < records; slot++) begin
      read_record(stream, slot, value, okay);
      if (okay && value !== reenable_records[slot]) begin
        wrong++;
        report($sformatf("re-enable round %0d record rx%0d slot %0d: expected 0x%016h, got 0x%016h",
                         round, stream, slot, reenable_records[slot], value));
      end
    end

    for (int subchannel = 0; subchannel < 16; subchannel++) begin
      read_context(16 * stream + subchannel, value, okay);
      if (okay && (value[45:0] !== reenable_contexts[16 * stream + subchannel][45:0] || value[63:46] != 0)) begin
        wrong++;
        report($sformatf("re-enable round %0d context rx%0d subchannel %0d: expected 0x%012h, got 0x%08h_%08h",
                         round, stream, subchannel, reenable_contexts[16 * stream + subchannel][45:0], value[63:32], value[31:0]));
      end
    end

    frames = int'(counts[WORD_REENABLE_RUN]) / 8;
    per_frame = (stream == 0) ? 2 : 1;
    read_okay(TICK_ADDRESS + 16'(4 * stream), tick, $sformatf("TICK%0d", stream));
    if (tick != 32'(per_frame * frames) && tick != 32'(per_frame * (frames - 1))) begin
      wrong++;
      report($sformatf("re-enable round %0d TICK%0d after %0d frames: expected %0d or %0d, got %0d",
                       round, stream, frames, per_frame * (frames - 1), per_frame * frames, tick));
    end
    $display("CHECK %s re-enable round %0d rx%0d: pointers, %0d records, 16 contexts and tick, %0d wrong",
             test_name, round, stream, records, wrong);
  endtask

  // RE-ENABLE PAST THE RATE
  // Both streams run at one sample a cycle until the FIFOs and the queue of ready frames are full.
  // rx0 is then disabled and at once enabled again, so that its new frames join a queue that rx1
  // still fills, and rx1 stops a while later. Every frame that rx0 takes after the enable must be
  // computed, so TICK0 must account for every sample it took. The re-enable moves by four clk
  // cycles a round across two frames of the filter bank.
  localparam int PAST_RATE_ROUNDS = 8;
  localparam int PAST_RATE_FILL   = 160;    // both streams before the re-enable, clk cycles
  localparam int PAST_RATE_BOTH   = 100;    // both streams after it
  localparam int PAST_RATE_TAIL   = 300;    // rx0 alone

  task automatic check_reenable_past_rate();
    int wrong;
    wrong = 0;
    for (int round = 0; round < PAST_RATE_ROUNDS; round++)
      reenable_past_rate_round(round, wrong);
    $display("CHECK %s re-enable past the rate: %0d rounds, %0d wrong", test_name, PAST_RATE_ROUNDS, wrong);
  endtask

  task automatic reenable_past_rate_round(input int round, inout int wrong);
    int          lead;
    int          disable_ticket;
    int          enable_ticket;
    int          read_from;
    int          unsure_from;
    int          unsure_to;
    int          dropped;
    int          least;
    int          most;
    logic [1:0]  response;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] tick;

    lead = PAST_RATE_FILL + 4 * round;
    start_feed_range(2'b11, 0, lead + PAST_RATE_BOTH);
    feed_length[0] = lead + PAST_RATE_BOTH + PAST_RATE_TAIL;
    while (feed_index[0] < lead) @(posedge clk);

    // Samples offered between the read and the enable's response may belong to either run.
    read_from = feed_index[0];
    read_okay(SAMPLES_DROPPED_ADDRESS, dropped_before, "SAMPLES_DROPPED0");
    unsure_from = feed_index[0];
    axi_write_issue(CTRL_ADDRESS, 32'h2, 4'hF, disable_ticket);
    axi_write_issue(CTRL_ADDRESS, 32'h3, 4'hF, enable_ticket);
    axi_write_wait(disable_ticket, response);
    if (response != OKAY) report($sformatf("re-enable past the rate round %0d CTRL disable: response %0d", round, response));
    axi_write_wait(enable_ticket, response);
    if (response != OKAY) report($sformatf("re-enable past the rate round %0d CTRL enable: response %0d", round, response));
    unsure_to = feed_index[0];
    while (feed_active) @(posedge clk);
    repeat (DRAIN_CYCLES) @(posedge clk);

    read_okay(SAMPLES_DROPPED_ADDRESS, dropped_after, "SAMPLES_DROPPED0");
    read_okay(TICK_ADDRESS, tick, "TICK0");
    dropped = int'(dropped_after - dropped_before);
    least = (feed_index[0] - unsure_to - dropped) / 8;
    most = (feed_index[0] - unsure_from - dropped + unsure_to - read_from) / 8;
    if (dropped == 0 || int'(tick) < 2 * (least - 1) || int'(tick) > 2 * most) begin
      wrong++;
      report($sformatf("re-enable past the rate round %0d: TICK0 %0d with %0d rx0 samples dropped, expected %0d to %0d",
                       round, tick, dropped, 2 * (least - 1), 2 * most));
    end
  endtask

  // TICK MOVE
  // Phase A's results assume that both tick counters jump from tick_move_at to tick_move_to, which
  // only the bound tick mover can do.
  task automatic arm_tick_move();
    if (!tick_move_present) stop_run("the case moves the tick counters, which needs tb/dfs_bound_checks.sv");
    tick_move_at = counts[WORD_TICK_MOVE_AT];
    tick_move_to = counts[WORD_TICK_MOVE_TO];
    tick_move_armed = 1'b1;
  endtask

  task automatic check_tick_move();
    if (tick_moved != 2'b11)
      report($sformatf("tick counters moved %b, expected both at tick %0d", tick_moved, tick_move_at));
    $display("CHECK %s tick counters moved from %0d to 0x%08h: %b", test_name, tick_move_at, tick_move_to, tick_moved);
  endtask

  // BOUND CHECK SUMMARY
  task automatic check_bound();
    if (gated_clocks == 0) report("+bound without the gated clock check");
    if (!context_macro_present) report("+bound without the context read count");
    if (!tick_move_present) report("+bound without the tick mover");
    if (!ring_check_present) report("+bound without the record ring check");
    $display("CHECK %s bound checks: %0d clock gates, %0d gated rising edges, %0d context macro reads",
             test_name, gated_clocks, gated_clock_rises, context_macro_reads);
  endtask

  // DISABLE IN TRAFFIC
  // The stream whose samples end first, or the only one fed, is disabled soon after its last frame
  // has reached the merger, and the other one runs on. Its pointers are read every
  // DISABLE_READ_CYCLES, and every read from DISABLE_WRITE_CYCLES after the CTRL write on must show
  // all of its records, whatever records of either stream wait for.
  task automatic disable_in_traffic();
    int          stream;
    int          expected;
    longint      mark;
    longint      at;
    logic [31:0] pointers;
    if (feed_length[0] == 0) stream = 1;
    else if (feed_length[1] == 0) stream = 0;
    else stream = (2 * feed_length[0] < feed_length[1]) ? 0 : 1;
    expected = record_base[stream] + int'(phase_count(0, FIELD_RECORDS + stream));
    while (feed_index[stream] < feed_length[stream]) @(posedge clk);
    repeat (LAST_FRAME_CYCLES) @(posedge clk);

    mark = clk_cycle;
    write_expect(CTRL_ADDRESS, config_shadow[0] & ~(32'(1) << stream), 4'hF, OKAY, "CTRL disable in traffic");
    for (int read = 1; read * DISABLE_READ_CYCLES <= DISABLE_LATE_CYCLES; read++) begin
      while (clk_cycle < mark + read * DISABLE_READ_CYCLES) @(posedge clk);
      at = clk_cycle - mark;
      read_okay(POINTERS_ADDRESS + 16'(4 * stream), pointers, $sformatf("RECORD_POINTERS%0d", stream));
      if (at >= DISABLE_WRITE_CYCLES && pointers[8:0] != 9'(expected))
        report($sformatf("RECORD_POINTERS%0d %0d clk cycles after the CTRL disable: expected write pointer %0d, got %0d",
                         stream, at, expected % 512, pointers[8:0]));
      $display("CHECK %s RECORD_POINTERS%0d %0d clk cycles after the CTRL disable: write pointer %0d, expected %0d",
               test_name, stream, at, pointers[8:0], expected % 512);
    end
  endtask

  // RING AFTER A RE-ENABLE
  // A config that disables a stream and enables it again discards the stream's open and waiting
  // pulses, and none of their records may reach the ring. The slots from the write pointer on are
  // read before the config and again once the divider has had time for all 16 entries, and no
  // sample reaches the stream in between, so each slot must still hold what it held before.
  function automatic logic [1:0] reenabled_streams(input int phase);
    logic [31:0] enables;
    logic [1:0]  disabled;
    logic [1:0]  found;
    logic [15:0] address;
    logic [31:0] data;
    enables = config_shadow[0];
    disabled = '0;
    found = '0;
    for (int index = 0; index < int'(phase_count(phase, FIELD_WRITES)); index++) begin
      {address, data} = config_writes[phase][index];
      if (address != CTRL_ADDRESS) continue;
      found |= disabled & data[1:0];
      disabled |= enables[1:0] & ~data[1:0];
      enables = data;
    end
    return found;
  endfunction

  task automatic read_ring(input int stream, output int first, output logic [63:0] words [KEPT_SLOTS]);
    logic [31:0] pointers;
    bit          okay;
    read_okay(POINTERS_ADDRESS + 16'(4 * stream), pointers, $sformatf("RECORD_POINTERS%0d", stream));
    first = int'(pointers[7:0]);
    for (int offset = 0; offset < KEPT_SLOTS; offset++)
      read_record(stream, (first + offset) % 256, words[offset], okay);
  endtask

  task automatic check_ring_kept(input int stream, input int first, input logic [63:0] earlier [KEPT_SLOTS]);
    logic [63:0] value;
    bit          okay;
    int          slot;
    int          changed;
    changed = 0;
    for (int offset = 0; offset < KEPT_SLOTS; offset++) begin
      slot = (first + offset) % 256;
      read_record(stream, slot, value, okay);
      if (okay && value !== earlier[offset]) begin
        changed++;
        report($sformatf("rx%0d slot %0d after the re-enable: held 0x%016h before the config, now 0x%016h",
                         stream, slot, earlier[offset], value));
      end
    end
    $display("CHECK %s rx%0d slots %0d to %0d after the re-enable: %0d of %0d changed",
             test_name, stream, first, (first + KEPT_SLOTS - 1) % 256, changed, KEPT_SLOTS);
  endtask

  // RESTART STATE
  // An enable, or an enabled stream leaving the core reset, restarts the tick counter and the
  // record pointers at once, before the stream's first frame. No sample is fed here, so each
  // register is reported once and every wrong read is counted.
  task automatic check_restart_state(input string what);
    logic [31:0] value;
    logic [15:0] address;
    string       name;
    bit          reported [4];
    int          wrong;
    int          reads;
    longint      mark;
    longint      at;
    wrong = 0;
    reads = 0;
    reported = '{4{1'b0}};
    mark = clk_cycle;
    repeat (RESTART_SETTLE_CYCLES) @(posedge clk);
    while (clk_cycle < mark + RESTART_SETTLE_CYCLES + RESTART_HOLD_CYCLES) begin
      for (int index = 0; index < 4; index++) begin
        address = (index < 2) ? TICK_ADDRESS + 16'(4 * index) : POINTERS_ADDRESS + 16'(4 * (index - 2));
        name = (index < 2) ? $sformatf("TICK%0d", index) : $sformatf("RECORD_POINTERS%0d", index - 2);
        at = clk_cycle - mark;
        read_okay(address, value, name);
        reads++;
        if (value != 0) begin
          wrong++;
          if (!reported[index])
            report($sformatf("%s read %0d clk cycles after %s, no sample fed: expected 0x00000000, got 0x%08h",
                             name, at, what, value));
          reported[index] = 1'b1;
        end
      end
      repeat (RESTART_POLL_CYCLES) @(posedge clk);
    end
    $display("CHECK %s after %s: TICK and RECORD_POINTERS of both streams read %0d times in %0d clk cycles, %0d wrong",
             test_name, what, reads, clk_cycle - mark, wrong);
  endtask

  // Both streams stay enabled through the reset, so each restarts as the core leaves it, and phase B
  // is fed again and compared from slot 0.
  task automatic check_reset_restart();
    longint mark;
    @(posedge clk);
    drive_rst_n = 1'b0;
    mark = clk_cycle;
    core_zone_from = mark;
    core_zone_to = mark + CORE_RESET_CYCLES + 16;
    core_quiet_from = mark + 5;
    core_quiet_to = mark + CORE_RESET_CYCLES + 2;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    drive_rst_n = 1'b1;
    for (int stream = 0; stream < 2; stream++) begin
      if (!config_shadow[0][stream]) stop_run($sformatf("rx%0d is disabled at the core reset", stream));
      restart_stream(stream);
      record_base[stream] = 0;
    end
    repeat (2) @(posedge clk);
    check_restart_state("the core reset with CTRL at 0x3");

    start_feed(1);
    feed_until_done(1);
    drain(1);
    check_results(1);
  endtask

  // PULSE RECORDS
  // Each expected record stands for one tone. A record of the stream belongs to the tone whose
  // arrival and width cover its arrival, so a split tone shows as several records of one tone.
  task automatic check_pulses(input int phase);
    logic [31:0] pointers;
    logic [63:0] value;
    logic [63:0] expected;
    logic [23:0] previous;
    bit          okay;
    int          length;
    int          written;
    int          owner;
    int          split;
    int          outside;
    int          hits [MAX_RECORDS];
    for (int stream = 0; stream < 2; stream++) begin
      if (phase_count(phase, FIELD_RECORDS + stream) == NOT_COMPARED) continue;
      length = int'(phase_count(phase, FIELD_RECORDS + stream));
      if (length == 0) continue;
      for (int pulse = 0; pulse < length; pulse++) hits[pulse] = 0;
      read_okay(POINTERS_ADDRESS + 16'(4 * stream), pointers, $sformatf("RECORD_POINTERS%0d", stream));
      written = int'(pointers[8:0]) - record_base[stream];
      if (written < 0 || written > 256) begin
        report($sformatf("phase %s rx%0d: write pointer %0d for records from %0d", phase_name(phase), stream, pointers[8:0], record_base[stream]));
        continue;
      end
      outside = 0;
      previous = '0;
      for (int index = 0; index < written; index++) begin
        read_record(stream, (record_base[stream] + index) % 256, value, okay);
        if (!okay) continue;
        owner = -1;
        for (int pulse = 0; pulse < length; pulse++) begin
          expected = expected_records[phase][stream][pulse];
          if (value[60] == expected[60] && value[23:0] >= expected[23:0] && value[23:0] < expected[23:0] + expected[35:24])
            owner = pulse;
        end
        if (owner < 0) begin
          outside++;
          report($sformatf("phase %s rx%0d slot %0d: 0x%016h (arrival %0d) belongs to no pulse of this run",
                           phase_name(phase), stream, (record_base[stream] + index) % 256, value, value[23:0]));
        end else
          hits[owner]++;
        if (index > 0 && value[23:0] < previous)
          report($sformatf("phase %s rx%0d slot %0d: arrival %0d after arrival %0d, out of arrival order",
                           phase_name(phase), stream, (record_base[stream] + index) % 256, value[23:0], previous));
        previous = value[23:0];
      end
      split = 0;
      for (int pulse = 0; pulse < length; pulse++)
        if (hits[pulse] != 1) begin
          split += (hits[pulse] > 1);
          expected = expected_records[phase][stream][pulse];
          report($sformatf("phase %s rx%0d pulse %0d (arrival %0d, width %0d): %0d records, expected 1",
                           phase_name(phase), stream, pulse, expected[23:0], expected[35:24], hits[pulse]));
        end
      $display("CHECK %s phase %s rx%0d pulses: %0d pulses, %0d records, %0d pulses split, %0d records outside the pulses",
               test_name, phase_name(phase), stream, length, written, split, outside);
    end
  endtask

  // CONTEXT READ WAIT
  // A read is timed in clk cycles from the aclk edge at which the bench raises arvalid to the edge
  // that sees rvalid. The idle reads give the register path's own latency, and a read in traffic may take
  // CONTEXT_WAIT_CYCLES more.
  longint context_path_cycles = 0;

  task automatic timed_read(input logic [15:0] address, input string what, output logic [31:0] data,
                            output logic [1:0] response, output longint cycles);
    int     ticket;
    longint start;
    read_channel.get(1);
    @(posedge aclk);
    ticket = read_tickets;
    read_tickets++;
    master_araddr  = address;
    master_arprot  = 3'($urandom);
    master_arvalid = 1'b1;
    start = clk_cycle;
    do begin
      @(posedge aclk);
      if (clk_cycle - start > CONTEXT_TIMEOUT_CYCLES)
        stop_run($sformatf("%s: no response to the read of 0x%04h in %0d clk cycles", what, address, CONTEXT_TIMEOUT_CYCLES));
    end while (!s_axi_arready);
    master_arvalid = 1'b0;
    read_channel.put(1);
    while (!s_axi_rvalid) begin
      @(posedge aclk);
      if (clk_cycle - start > CONTEXT_TIMEOUT_CYCLES)
        stop_run($sformatf("%s: no response to the read of 0x%04h in %0d clk cycles", what, address, CONTEXT_TIMEOUT_CYCLES));
    end
    cycles = clk_cycle - start;
    while (!read_answers.exists(ticket)) @(posedge aclk);
    {response, data} = read_answers[ticket];
    read_answers.delete(ticket);
  endtask

  // A late read is reported only when told, so that a long series can be summed up instead.
  task automatic context_read_within(input int index, input string what, input bit tell, output longint cycles, output bit late,
                                     output logic [31:0] data);
    logic [1:0]  response;
    timed_read(context_address(index), what, data, response, cycles);
    if (response != OKAY)
      report($sformatf("%s: CONTEXT(%0d) read 0x%04h answered with response %0d", what, index, context_address(index), response));
    late = cycles > context_path_cycles + CONTEXT_WAIT_CYCLES;
    if (late && tell)
      report($sformatf("%s: CONTEXT(%0d) read 0x%04h took %0d clk cycles, bound %0d (path %0d + wait %0d)", what, index,
                       context_address(index), cycles, context_path_cycles + CONTEXT_WAIT_CYCLES, context_path_cycles, CONTEXT_WAIT_CYCLES));
  endtask

  task automatic stop_context_feed();
    feed_active = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
  endtask

  // The words of rx0's run, 16 a frame, from the model.
  task automatic load_context_frames();
    int words;
    words = file_words(case_file("context_frames.memh"));
    if (words <= 0 || words % 16 != 0 || words > 16 * MAX_CONTEXT_FRAMES)
      stop_run($sformatf("%s holds %0d words, expected a whole number of frames of 16 up to %0d frames",
                         case_file("context_frames.memh"), words, MAX_CONTEXT_FRAMES));
    $readmemh(case_file("context_frames.memh"), frame_contexts);
    context_frames = words / 16;
  endtask

  // A CONTEXT read in traffic returns the context after one frame of the run, no later than the
  // frames fed by its answer and, with CONTEXT_FRAME_SLACK frames for the FIFO, the bank queue
  // and the pipeline, no earlier than those fed when it was issued. Reads of one context never
  // go back in the run.
  task automatic check_traffic_context(input int index, input logic [31:0] data, input int fed_before,
                                       input int fed_after, inout int last_frame [16], inout int wrong);
    int first;
    int found;
    first = fed_before - CONTEXT_FRAME_SLACK - 1;
    if (first < last_frame[index]) first = last_frame[index];
    if (first < 0) first = 0;
    if (fed_after > context_frames) begin
      wrong++;
      report($sformatf("rx0 CONTEXT(%0d) read after %0d frames, beyond the model's %0d", index, fed_after, context_frames));
      return;
    end
    found = -1;
    for (int frame = first; frame < fed_after && found < 0; frame++)
      if (frame_contexts[16 * frame + index][31:0] === data) found = frame;
    if (found < 0) begin
      wrong++;
      report($sformatf("rx0 CONTEXT(%0d) read with %0d to %0d frames fed: 0x%08h is the context after none of frames %0d to %0d",
                       index, fed_before, fed_after, data, first, fed_after - 1));
    end else
      last_frame[index] = found;
  endtask

  task automatic check_context_wait();
    logic [31:0] dropped [2];
    logic [31:0] dropped_before [2];
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  response;
    longint      cycles;
    longint      longest;
    longint      mark;
    int          reads;
    int          late;
    bit          late_read;
    int          loaded_pattern;
    int          fed_before;
    int          last_frame [16];
    int          compared;
    int          wrong;

    loaded_pattern = feed_pattern;
    load_context_frames();
    apply_config(0);
    repeat (64) @(posedge clk);

    // idle path
    for (int attempt = 0; attempt < 4; attempt++) begin
      timed_read(context_address(CONTEXT_INDEX), "idle CONTEXT read", data, response, cycles);
      if (response != OKAY) report($sformatf("idle CONTEXT(%0d) read: response %0d", CONTEXT_INDEX, response));
      if (cycles > context_path_cycles) context_path_cycles = cycles;
    end
    $display("CHECK %s idle CONTEXT(%0d) read: %0d clk cycles from arvalid to rvalid", test_name, CONTEXT_INDEX, context_path_cycles);

    // rx1 at the bank's rate
    feed_pattern = FEED_ALTERNATE;
    feed_repeat = 1'b1;
    start_feed_range(2'b10, 0, int'(phase_count(0, FIELD_SAMPLES + 1)));
    repeat (CONTEXT_LEAD_CYCLES) @(posedge clk);
    context_read_within(CONTEXT_INDEX, "rx1 valid every other cycle", 1'b1, cycles, late_read, data);
    $display("CHECK %s rx1 valid every other cycle: CONTEXT(%0d) answered in %0d clk cycles, bound %0d",
             test_name, CONTEXT_INDEX, cycles, context_path_cycles + CONTEXT_WAIT_CYCLES);
    stop_context_feed();
    read_okay(SAMPLES_DROPPED_ADDRESS + 16'd4, dropped[1], "SAMPLES_DROPPED1");
    if (dropped[1] != 0) report($sformatf("rx1 valid every other cycle: %0d samples dropped at the bank's rate", dropped[1]));

    // rx1 above the rate
    feed_pattern = FEED_OVERLOAD;
    start_feed_range(2'b10, 0, int'(phase_count(0, FIELD_SAMPLES + 1)));
    repeat (CONTEXT_LEAD_CYCLES) @(posedge clk);
    context_read_within(CONTEXT_INDEX, "rx1 valid in every cycle", 1'b1, cycles, late_read, data);
    $display("CHECK %s rx1 valid in every cycle: CONTEXT(%0d) answered in %0d clk cycles, bound %0d",
             test_name, CONTEXT_INDEX, cycles, context_path_cycles + CONTEXT_WAIT_CYCLES);
    write_expect(CTRL_ADDRESS, 32'h3, 4'hF, OKAY, "CTRL after the CONTEXT read in overload");
    restart_stream(0);
    read_expect(CTRL_ADDRESS, 32'h3, "CTRL after the CONTEXT read in overload");
    stop_context_feed();
    read_okay(SAMPLES_DROPPED_ADDRESS + 16'd4, dropped[1], "SAMPLES_DROPPED1");
    read_okay(STATUS_ADDRESS, status, "STATUS");
    if (dropped[1] == 0 || !status[3])
      report($sformatf("rx1 valid in every cycle: SAMPLES_DROPPED1 %0d and STATUS 0x%02h, expected drops counted", dropped[1], status[5:0]));

    // both streams at their rates, reads back to back
    // rx0 runs from its enable above with no sample lost, so the reads of its contexts are compared
    // with the model. rx1 has dropped samples, and its contexts are not compared.
    for (int stream = 0; stream < 2; stream++)
      read_okay(SAMPLES_DROPPED_ADDRESS + 16'(4 * stream), dropped_before[stream], $sformatf("SAMPLES_DROPPED%0d", stream));
    feed_pattern = FEED_FULL_RATE;
    start_feed(0);
    repeat (CONTEXT_LEAD_CYCLES) @(posedge clk);
    reads = 0;
    late = 0;
    longest = 0;
    compared = 0;
    wrong = 0;
    last_frame = '{16{0}};
    mark = clk_cycle;
    while (clk_cycle < mark + CONTEXT_BURST_CYCLES) begin
      fed_before = restart_samples[0] / 8;
      context_read_within(reads % 32, "both streams at their rates", late < CONTEXT_LATE_SHOWN, cycles, late_read, data);
      if (reads % 32 < 16) begin
        check_traffic_context(reads % 32, data, fed_before, restart_samples[0] / 8, last_frame, wrong);
        compared++;
      end
      late += late_read;
      if (cycles > longest) longest = cycles;
      reads++;
    end
    if (late > CONTEXT_LATE_SHOWN)
      report($sformatf("both streams at their rates: %0d of %0d CONTEXT reads over the bound of %0d clk cycles, longest %0d",
                       late, reads, context_path_cycles + CONTEXT_WAIT_CYCLES, longest));
    stop_context_feed();
    for (int stream = 0; stream < 2; stream++) begin
      read_okay(SAMPLES_DROPPED_ADDRESS + 16'(4 * stream), dropped[stream], $sformatf("SAMPLES_DROPPED%0d", stream));
      if (dropped[stream] != dropped_before[stream])
        report($sformatf("both streams at their rates with CONTEXT reads: %0d rx%0d samples dropped", dropped[stream] - dropped_before[stream], stream));
    end
    $display("CHECK %s both streams at their rates: %0d CONTEXT reads back to back, longest %0d clk cycles, %0d over the bound of %0d",
             test_name, reads, longest, late, context_path_cycles + CONTEXT_WAIT_CYCLES);
    $display("CHECK %s both streams at their rates: %0d rx0 CONTEXT reads compared with the model's frames, %0d wrong",
             test_name, compared, wrong);

    feed_repeat = 1'b0;
    feed_pattern = loaded_pattern;
  endtask

  // CASE SEQUENCE
  task automatic run_phase_a();
    apply_config(0);
    if (counts[WORD_TICK_MOVE_AT] != 0) arm_tick_move();
    start_feed(0);
    case (action)
      ACTION_CORE_RESET: begin
        feed_until_half(0);
        core_reset_in_traffic();
        for (int stream = 0; stream < 2; stream++)
          if (phase_count(0, FIELD_RECORDS + stream) != NOT_COMPARED)
            stop_run($sformatf("phase A records rx%0d cannot be compared after a core reset in traffic", stream));
        if (phase_count(0, FIELD_CONTEXT_MASK) != 0)
          stop_run("phase A contexts cannot be compared after a core reset in traffic");
        for (int stream = 0; stream < 2; stream++) forget_slots(stream);
      end
      ACTION_FABRIC_RESET: begin
        feed_until_half(0);
        fabric_reset_in_traffic();
        drain(0);
        check_results(0);
      end
      default: begin
        if (action == ACTION_DISABLE_IN_TRAFFIC)
          fork
            feed_until_done(0);
            disable_in_traffic();
          join
        else
          feed_until_done(0);
        drain(0);
        if (tick_move_armed) check_tick_move();
        if (feed_pattern == FEED_OVERLOAD) check_overload(0);
        if (action == ACTION_DISABLE) begin
          write_expect(CTRL_ADDRESS, 32'h0, 4'hF, OKAY, "CTRL disable");
          repeat (200) @(posedge clk);
          settle_pointers("phase A after the disable");
        end
        check_results(0);
      end
    endcase
  endtask

  task automatic run_phase_b();
    logic [1:0]  reenabled;
    int          first [2];
    logic [63:0] earlier [2][KEPT_SLOTS];
    event_phase = 1;
    reenabled = reenabled_streams(1);
    for (int stream = 0; stream < 2; stream++)
      if (reenabled[stream]) read_ring(stream, first[stream], earlier[stream]);
    apply_config(1);
    if (reenabled != '0) begin
      repeat (DRAIN_CYCLES) @(posedge clk);
      for (int stream = 0; stream < 2; stream++)
        if (reenabled[stream]) check_ring_kept(stream, first[stream], earlier[stream]);
    end
    if (test_name == "enable_restart") check_restart_state("the response to the CTRL enable");
    for (int stream = 0; stream < 2; stream++) record_base[stream] = records_since_restart[stream];
    start_feed(1);
    feed_until_done(1);
    drain(1);
    if (feed_pattern == FEED_OVERLOAD) check_overload(1);
    check_results(1);
  endtask

  task automatic final_checks();
    int quiet;
    ready_released = 1'b1;
    quiet = 0;
    for (int waited = 0; waited < 20_000 && quiet < 64; waited++) begin
      @(posedge clk);
      quiet = evt_valid ? 0 : quiet + 1;
    end
    if (quiet < 64) report("evt_valid never stayed low after the last phase");
    check_counters();
    check_irq("at the end");
    if (ready_pattern == READY_HELD) check_event_drops();
    if (test_name == "overload") check_status_clearing();
    if (test_name == "readback") check_high_latches();
    if (probes_wanted())
      $display("CHECK %s readback probes: %0d current, %0d reserved (%0d old record, %0d new record, %0d moved copy, %0d unknown old contents)",
               test_name, probes_current, probes_reserved, probes_old, probes_new, probes_moved, probes_unknown);
    compare_events();
  endtask

  task automatic print_figures();
    real rate;
    bit  measured;
    int  tenths;
    measured = 1'b0;
    rate = 0.0;
    for (int phase = 0; phase < phases; phase++)
      if (phase_measured[phase] && (!measured || phase_msps[phase] < rate)) begin
        rate = phase_msps[phase];
        measured = 1'b1;
      end
    if (test_name == "workload") begin
      if (!measured) report("workload: no feed window to measure");
      tenths = $rtoi(rate * 10.0);
      $display("FIGURE sustained_msps %0d.%0d", tenths / 10, tenths % 10);
    end
  endtask

  // TEST LIST
  // A list such as +test=disable,enable_restart runs its tests in turn in one simulation, each
  // from the bench's initial state and its own power-on reset.
  task automatic read_test_list();
    string text;
    string name;
    int    handle;
    if (!$value$plusargs("test=%s", text)) stop_run("no +test=<case> given");
    name = "";
    for (int position = 0; position <= text.len(); position++)
      if (position == text.len() || text[position] == ",") begin
        if (name == "") stop_run($sformatf("+test=%s: empty test name", text));
        test_list.push_back(name);
        name = "";
      end else
        name = {name, text.substr(position, position)};

    // every name is checked before the first test starts
    foreach (test_list[index]) begin
      handle = $fopen({"tests/cases/", test_list[index], "/counts.memh"}, "r");
      if (handle == 0) stop_run($sformatf("+test=%s: unknown test %s, no tests/cases/%s/counts.memh", text, test_list[index], test_list[index]));
      $fclose(handle);
    end
  endtask

  // BENCH STATE
  // Every variable returns to its initial value before each test. The test list, +bound and the
  // clock generator are kept, and so are the presence flags and gated_clocks, which the bound
  // modules set once at time 0.
  task automatic clear_bench();
    // case data
    foreach (counts[index]) counts[index] = '0;
    foreach (config_writes[phase, index]) config_writes[phase][index] = '0;
    foreach (samples[phase, stream, index]) samples[phase][stream][index] = '0;
    foreach (expected_records[phase, stream, index]) expected_records[phase][stream][index] = '0;
    foreach (expected_events[phase, stream, index]) expected_events[phase][stream][index] = '0;
    foreach (expected_contexts[phase, index]) expected_contexts[phase][index] = '0;
    foreach (reenable_writes[index]) reenable_writes[index] = '0;
    foreach (reenable_samples[index]) reenable_samples[index] = '0;
    foreach (reenable_records[index]) reenable_records[index] = '0;
    foreach (reenable_contexts[index]) reenable_contexts[index] = '0;
    foreach (frame_contexts[index]) frame_contexts[index] = '0;
    context_frames = 0;
    foreach (write_buffer[index]) write_buffer[index] = '0;
    foreach (sample_buffer[index]) sample_buffer[index] = '0;
    foreach (word_buffer[index]) word_buffer[index] = '0;
    phases = 1;
    action = ACTION_NONE;
    feed_pattern = FEED_FULL_RATE;
    ready_pattern = READY_ALWAYS;

    // run state
    error_count = 0;
    monitors_on = 1'b0;
    watchdog_armed = 1'b0;
    cycle_budget = 0;
    event_phase = 0;
    ready_released = 1'b0;
    shadow_reset();
    records_since_restart = '{0, 0};
    record_base = '{0, 0};
    restart_samples = '{0, 0};
    foreach (slot_known[stream, slot]) slot_known[stream][slot] = 1'b0;
    foreach (slot_contents[stream, slot]) slot_contents[stream][slot] = '0;
    phase_msps = '{0.0, 0.0};
    phase_measured = '{1'b0, 1'b0};
    core_zone_from = -1;
    core_zone_to = -2;
    core_quiet_from = -1;
    core_quiet_to = -2;
    fabric_quiet_from = -1;
    fabric_quiet_to = -2;
    foreach (received_events[phase, stream]) received_events[phase][stream].delete();

    // bound checks
    tick_move_armed = 1'b0;
    tick_move_at = '0;
    tick_move_to = '0;
    tick_moved = '0;
    context_macro_reads = 0;
    gated_clock_rises = 0;

    // input drive
    drive_rst_n = 1'b0;
    drive_aresetn = 1'b0;
    master_awvalid = 1'b0;
    master_awaddr = '0;
    master_awprot = '0;
    master_wvalid = 1'b0;
    master_wdata = '0;
    master_wstrb = '0;
    master_arvalid = 1'b0;
    master_araddr = '0;
    master_arprot = '0;

    // AXI master and monitor
    read_channel = new(1);
    write_channel = new(1);
    record_latch = new(1);
    context_latch = new(1);
    read_tickets = 0;
    write_tickets = 0;
    reads_accepted = 0;
    reads_answered = 0;
    write_addresses_accepted = 0;
    write_data_accepted = 0;
    writes_answered = 0;
    read_answers.delete();
    write_answers.delete();
    event_stalled = 1'b0;
    stalled_data = '0;

    // sample feed
    feed_active = 1'b0;
    feed_phase = 0;
    feed_index = '{0, 0};
    feed_length = '{0, 0};
    feed_accumulator = '{0, 0};
    feed_owed = '{0, 0};
    burst_left = '{0, 0};
    feed_repeat = 1'b0;
    window_started = 1'b0;
    window_open = 1'b0;
    window_start = 0;
    window_end = 0;
    window_samples = 0;

    // readback probes and context reads
    probes_on = 1'b0;
    probes_current = 0;
    probes_reserved = 0;
    probes_old = 0;
    probes_new = 0;
    probes_moved = 0;
    probes_unknown = 0;
    context_path_cycles = 0;
  endtask

  // The next test starts as the first one did at time 0, with clk and aclk low, so that aclk
  // rises with the next clk edge, and with both cycle counts at 0. The counts are cleared at a
  // falling edge of clk, since they are written with non-blocking assignments at the rising edges.
  task automatic return_to_time_zero();
    watchdog_armed = 1'b0;
    monitors_on = 1'b0;
    feed_active = 1'b0;
    do @(negedge clk); while (aclk);
    clk_cycle = 0;
    aclk_cycle = 0;
  endtask

  // TEST STAGES
  // The register checks and the case's phases run as processes of their own, which the test
  // sequence starts and waits for. Verilator builds a loop and every task it calls into one C++
  // function, and with a whole test inside the loop the bench took about three times as long to
  // compile.
  event register_stage_start;
  event phase_stage_start;
  event stage_done;

  always begin : register_stage
    @(register_stage_start);
    check_register_map();
    check_core_held_in_reset();
    -> stage_done;
  end

  always begin : phase_stage
    @(phase_stage_start);
    if (test_name == "context_wait")
      check_context_wait();
    else begin
      run_phase_a();
      if (phases == 2) run_phase_b();
      if (test_name == "enable_restart") check_reset_restart();
    end
    -> stage_done;
  end

  // ONE TEST
  task automatic run_test();
    load_case();
    cycle_budget = run_budget();
    watchdog_armed = 1'b1;
    $display("RUN %s action %0d feed %0d evt_ready %0d, budget %0d clk cycles at %0d ps",
             test_name, action, feed_pattern, ready_pattern, cycle_budget, clk_high_ps + clk_low_ps);

    power_on_reset();
    if (test_name == "registers") begin
      -> register_stage_start;
      @(stage_done);
      power_on_reset();
    end

    -> phase_stage_start;
    @(stage_done);
    final_checks();
    if (counts[WORD_REENABLE_REPEATS] != 0) check_quick_reenable();
    if (test_name == "overload") check_reenable_past_rate();
    if (bound_checks) check_bound();
    print_figures();

    if (error_count == 0)
      $display("RESULT %s passed in %0d clk cycles", test_name, clk_cycle);
    else
      $display("RESULT %s %0d mismatches", test_name, error_count);
  endtask

  // MAIN
  initial begin
    longint run_cycles;
    string  failed [$];
    string  names;
    run_cycles = 0;

    read_test_list();
    bound_checks = $test$plusargs("bound");
    foreach (test_list[number]) begin
      if (number > 0) begin
        run_cycles += clk_cycle;
        return_to_time_zero();
      end
      test_number = number;
      clear_bench();
      test_name = test_list[number];
      run_test();
      if (error_count != 0) failed.push_back(test_name);
    end
    run_cycles += clk_cycle;
    $display("FIGURE cycles %0d", run_cycles);     // all tests of the run

    if (test_list.size() > 1) begin
      names = "";
      foreach (failed[index]) names = (index == 0) ? failed[index] : {names, ", ", failed[index]};
      if (failed.size() == 0) $display("RESULT %0d tests passed", test_list.size());
      else $display("RESULT %0d tests, %0d failed: %s", test_list.size(), failed.size(), names);
    end
    if (failed.size() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
