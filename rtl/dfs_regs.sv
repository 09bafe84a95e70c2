// AXI4-Lite register block with the fabric-to-core access handshake, counters and interrupt.
module dfs_regs (
  // FABRIC CLOCK
  input  logic                 aclk,
  input  logic                 fabric_reset,

  // CORE CLOCK
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  // AXI4-LITE SLAVE
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [15:2]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [15:2]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  // CONFIGURATION
  output logic [1:0]           cfg_stream_enable,
  output logic [7:0]           cfg_det_factor,
  output logic [2:0]           cfg_det_smooth,
  output logic [3:0]           cfg_det_floor,
  output logic [15:0]          cfg_det_learn,
  output logic [9:0]           cfg_det_max_active,
  output logic [11:0]          cfg_max_width,

  // ACTIVE TEMPLATES
  output logic [7:0]           tpl_enable,
  output logic [7:0][11:0]     tpl_width_min,
  output logic [7:0][11:0]     tpl_width_max,
  output logic [7:0][19:0]     tpl_pri_min,
  output logic [7:0][19:0]     tpl_pri_max,
  output logic [7:0][7:0]      tpl_count,
  output logic [7:0][4:0]      tpl_span_min,
  output logic [7:0][4:0]      tpl_span_max,
  output logic [7:0]           tpl_commit_pending,
  input  logic                 tpl_apply,
  input  logic [7:0]           tpl_apply_mask,

  // CONTEXT AND RECORD READBACK
  output logic                 context_read_request,
  output logic [4:0]           context_read_index,
  input  logic                 context_read_ack,
  input  logic [45:0]          context_read_data,
  output logic                 record_read_request,
  output logic                 record_read_stream,
  output logic [7:0]           record_read_slot,
  input  logic                 record_read_ack,
  input  logic [63:0]          record_read_data,

  // COUNTERS AND STATUS
  input  logic [1:0]           sample_drop,
  input  logic [1:0]           pulse_drop,
  input  logic                 event_drop,
  input  logic                 event_pending,
  input  logic [8:0]           ready_pointer0,
  input  logic [8:0]           ready_pointer1,
  input  logic [8:0]           read_pointer0,
  input  logic [8:0]           read_pointer1,
  input  logic [31:0]          tick0,
  input  logic [31:0]          tick1,
  output logic                 irq
);

  localparam int TEMPLATES = 8;
  localparam int DROP_KINDS = 5;
  localparam int CORE_REGISTERS = 10;

  localparam logic [31:0] BLOCK_ID = 32'hDF5A_0200;

  // Fabric-domain register offsets
  localparam logic [15:0] ID_OFFSET             = 16'h0000;
  localparam logic [15:0] CTRL_OFFSET           = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE_OFFSET     = 16'h0008;
  localparam logic [15:0] DET_FACTOR_OFFSET     = 16'h0010;
  localparam logic [15:0] DET_SHIFT_OFFSET      = 16'h0014;
  localparam logic [15:0] DET_LEARN_OFFSET      = 16'h0018;
  localparam logic [15:0] DET_MAX_ACTIVE_OFFSET = 16'h001C;
  localparam logic [15:0] MAX_WIDTH_OFFSET      = 16'h0020;
  localparam logic [15:0] TPL_COMMIT_OFFSET     = 16'h0024;
  localparam logic [15:0] TEMPLATE_BASE         = 16'h0100;  // 16 bytes per template

  // Core-domain register blocks
  localparam logic [15:0] CORE_BASE             = 16'h0200;  // STATUS to TICK1
  localparam logic [15:0] CONTEXT_BASE          = 16'h0800;  // 8 bytes per context
  localparam logic [15:0] RECORD_BASE           = 16'h1000;  // 8 bytes per record

  // Reset values
  localparam logic [7:0]  DET_FACTOR_RESET     = 8'h40;
  localparam logic [2:0]  DET_SMOOTH_RESET     = 3'd2;
  localparam logic [3:0]  DET_FLOOR_RESET      = 4'd5;
  localparam logic [15:0] DET_LEARN_RESET      = 16'h0040;
  localparam logic [9:0]  DET_MAX_ACTIVE_RESET = 10'd0;
  localparam logic [11:0] MAX_WIDTH_RESET      = 12'hFFF;

  // Core registers, by word offset from CORE_BASE
  localparam int STATUS_INDEX           = 0;
  localparam int SAMPLES_DROPPED0_INDEX = 1;
  localparam int SAMPLES_DROPPED1_INDEX = 2;
  localparam int PULSES_DROPPED0_INDEX  = 3;
  localparam int PULSES_DROPPED1_INDEX  = 4;
  localparam int EVENTS_DROPPED_INDEX   = 5;
  localparam int RECORD_POINTERS0_INDEX = 6;
  localparam int RECORD_POINTERS1_INDEX = 7;
  localparam int TICK0_INDEX            = 8;
  localparam int TICK1_INDEX            = 9;

  // Drop pulses, in the order of STATUS bits 5:1
  localparam int EVENT_DROP   = 0;
  localparam int SAMPLE_DROP0 = 1;
  localparam int SAMPLE_DROP1 = 2;
  localparam int PULSE_DROP0  = 3;
  localparam int PULSE_DROP1  = 4;

  typedef enum logic [1:0] {
    TEMPLATE_WIDTH   = 2'd0,
    TEMPLATE_PRI_MIN = 2'd1,
    TEMPLATE_PRI_MAX = 2'd2,
    TEMPLATE_MATCH   = 2'd3
  } template_register_t;

  function automatic logic [31:0] merge_bytes(input logic [31:0] current, input logic [31:0] written,
                                              input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++)
      merge_bytes[8*lane +: 8] = strobe[lane] ? written[8*lane +: 8] : current[8*lane +: 8];
  endfunction

  // PIN REGISTERS
  logic        aw_valid;
  logic [15:2] aw_address;
  logic        w_valid;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_valid;
  logic [15:2] ar_address;

  always_ff @(posedge aclk) begin
    aw_valid   <= s_axi_awvalid;
    aw_address <= s_axi_awaddr;
    w_valid    <= s_axi_wvalid;
    w_data     <= s_axi_wdata;
    w_strobe   <= s_axi_wstrb;
    ar_valid   <= s_axi_arvalid;
    ar_address <= s_axi_araddr;
  end

  // TRANSACTION SEQUENCE
  // Ready is raised for one cycle only after the access has completed, so the master holds
  // address and data in the pin registers for the whole access and no copy is needed. The pin
  // registers still show valid in the cycle after the handshake, which the response phase covers.
  logic        executing;
  logic        waiting_core;
  logic        serving_write;
  logic        response_slverr;
  logic        idle;
  logic        write_waiting;
  logic        select;
  logic [15:2] selected_address;

  assign idle = ~(executing | waiting_core | s_axi_awready | s_axi_arready | s_axi_bvalid | s_axi_rvalid);
  assign write_waiting = aw_valid & w_valid;
  assign select = idle & (write_waiting | ar_valid);
  assign selected_address = write_waiting ? aw_address : ar_address;

  // ADDRESS DECODE
  logic                      hit_fabric;
  logic [CORE_REGISTERS-1:0] hit_core_register;
  logic                      hit_context;
  logic                      hit_record;
  logic                      decoded_fabric;
  logic [CORE_REGISTERS-1:0] decoded_core_register;
  logic                      decoded_context;
  logic                      decoded_record;
  logic                      decoded_core;
  logic                      decoded_unit_read;

  always_comb begin
    logic config_block;
    logic template_block;
    logic core_block;
    logic context_block;
    logic record_block;
    logic config_hit;

    config_block   = selected_address[15:6] == ID_OFFSET[15:6];
    template_block = selected_address[15:7] == TEMPLATE_BASE[15:7];
    core_block     = selected_address[15:6] == CORE_BASE[15:6];
    context_block  = selected_address[15:8] == CONTEXT_BASE[15:8];
    record_block   = selected_address[15:12] == RECORD_BASE[15:12];

    unique case ({selected_address[5:2], 2'b00})
      ID_OFFSET[5:0],
      CTRL_OFFSET[5:0],
      IRQ_ENABLE_OFFSET[5:0],
      DET_FACTOR_OFFSET[5:0],
      DET_SHIFT_OFFSET[5:0],
      DET_LEARN_OFFSET[5:0],
      DET_MAX_ACTIVE_OFFSET[5:0],
      MAX_WIDTH_OFFSET[5:0],
      TPL_COMMIT_OFFSET[5:0]: config_hit = 1'b1;
      default:                config_hit = 1'b0;
    endcase

    for (int index = 0; index < CORE_REGISTERS; index++)
      hit_core_register[index] = core_block && selected_address[5:2] == 4'(index);

    // The high halves of CONTEXT and RECORD are latches in this domain.
    hit_fabric  = config_block & config_hit | template_block | (context_block | record_block) & selected_address[2];
    hit_context = context_block & ~selected_address[2];
    hit_record  = record_block & ~selected_address[2];
  end

  always_ff @(posedge aclk) begin
    if (select) begin
      serving_write         <= write_waiting;
      decoded_fabric        <= hit_fabric;
      decoded_core_register <= hit_core_register;
      decoded_context       <= hit_context;
      decoded_record        <= hit_record;
    end
  end

  assign decoded_core = |decoded_core_register | decoded_context | decoded_record;
  assign decoded_unit_read = (decoded_context | decoded_record) & ~serving_write;

  // COMPLETION
  logic request_toggle;
  logic acknowledge_toggle;
  logic response_error;
  logic execute_error;
  logic execute_fabric;
  logic dispatch;
  logic core_answered;
  logic finish;
  logic finish_error;
  logic register_write;
  logic register_read;

  assign execute_error  = executing & ~decoded_fabric & ~decoded_core;
  assign execute_fabric = executing & decoded_fabric;
  assign dispatch       = executing & decoded_core;
  assign core_answered  = waiting_core & (request_toggle == acknowledge_toggle);
  assign finish         = execute_error | execute_fabric | core_answered;
  assign finish_error   = execute_error | core_answered & response_error;
  assign register_write = execute_fabric & serving_write;
  assign register_read  = execute_fabric & ~serving_write;

  always_ff @(posedge aclk) begin
    if (fabric_reset) begin
      executing       <= 1'b0;
      waiting_core    <= 1'b0;
      request_toggle  <= 1'b0;
      s_axi_awready   <= 1'b0;
      s_axi_arready   <= 1'b0;
      s_axi_bvalid    <= 1'b0;
      s_axi_rvalid    <= 1'b0;
      response_slverr <= 1'b0;
    end else begin
      executing     <= select;
      waiting_core  <= dispatch | waiting_core & ~finish;
      s_axi_awready <= finish & serving_write;
      s_axi_arready <= finish & ~serving_write;
      // bready and rready act on the valid flops directly. A registered copy would arrive a cycle
      // after the handshake, and the response would be taken twice.
      s_axi_bvalid  <= s_axi_awready | s_axi_bvalid & ~s_axi_bready;
      s_axi_rvalid  <= s_axi_arready | s_axi_rvalid & ~s_axi_rready;
      if (dispatch)
        request_toggle <= ~request_toggle;
      if (finish)
        response_slverr <= finish_error;
    end
  end

  // Address and data are accepted together.
  assign s_axi_wready = s_axi_awready;
  assign s_axi_bresp  = {response_slverr, 1'b0};
  assign s_axi_rresp  = {response_slverr, 1'b0};

  // FABRIC REGISTER WORDS
  logic [5:0]  irq_enable;
  logic [31:0] ctrl_word;
  logic [31:0] irq_enable_word;
  logic [31:0] det_factor_word;
  logic [31:0] det_shift_word;
  logic [31:0] det_learn_word;
  logic [31:0] det_max_active_word;
  logic [31:0] max_width_word;
  logic [31:0] tpl_commit_word;
  logic [31:0] record_high;
  logic [13:0] context_high;
  logic [TEMPLATES-1:0][3:0][31:0] template_words;
  logic [TEMPLATES*4-1:0][31:0]     template_word_list;

  assign ctrl_word           = {30'd0, cfg_stream_enable};
  assign irq_enable_word     = {26'd0, irq_enable};
  assign det_factor_word     = {24'd0, cfg_det_factor};
  assign det_shift_word      = {20'd0, cfg_det_floor, 5'd0, cfg_det_smooth};
  assign det_learn_word      = {16'd0, cfg_det_learn};
  assign det_max_active_word = {22'd0, cfg_det_max_active};
  assign max_width_word      = {20'd0, cfg_max_width};
  assign tpl_commit_word     = {24'd0, tpl_commit_pending};

  // FABRIC REGISTER ACCESS
  // One word mux serves both directions: a read returns the word, a write merges it with the
  // data under the byte strobes.
  logic [15:2] fabric_address;
  logic [31:0] fabric_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] written_word;  // bits 30:28 are reserved in every register
  /* verilator lint_on UNUSEDSIGNAL */

  assign fabric_address = serving_write ? aw_address : ar_address;
  assign template_word_list = template_words;

  always_comb begin
    if (fabric_address[15:7] == TEMPLATE_BASE[15:7])
      fabric_word = template_word_list[fabric_address[6:2]];
    else if (fabric_address[15:12] == RECORD_BASE[15:12])
      fabric_word = record_high;
    else if (fabric_address[15:8] == CONTEXT_BASE[15:8])
      fabric_word = {18'd0, context_high};
    else begin
      unique case ({fabric_address[5:2], 2'b00})
        ID_OFFSET[5:0]:             fabric_word = BLOCK_ID;
        CTRL_OFFSET[5:0]:           fabric_word = ctrl_word;
        IRQ_ENABLE_OFFSET[5:0]:     fabric_word = irq_enable_word;
        DET_FACTOR_OFFSET[5:0]:     fabric_word = det_factor_word;
        DET_SHIFT_OFFSET[5:0]:      fabric_word = det_shift_word;
        DET_LEARN_OFFSET[5:0]:      fabric_word = det_learn_word;
        DET_MAX_ACTIVE_OFFSET[5:0]: fabric_word = det_max_active_word;
        MAX_WIDTH_OFFSET[5:0]:      fabric_word = max_width_word;
        TPL_COMMIT_OFFSET[5:0]:     fabric_word = tpl_commit_word;
        default:                    fabric_word = '0;
      endcase
    end
  end

  assign written_word = merge_bytes(fabric_word, w_data, w_strobe);

  // CONFIGURATION REGISTERS
  logic config_write;
  logic config_clock;

  always_comb begin
    unique case ({fabric_address, 2'b00})
      CTRL_OFFSET,
      IRQ_ENABLE_OFFSET,
      DET_FACTOR_OFFSET,
      DET_SHIFT_OFFSET,
      DET_LEARN_OFFSET,
      DET_MAX_ACTIVE_OFFSET,
      MAX_WIDTH_OFFSET: config_write = register_write;
      default:          config_write = 1'b0;
    endcase
  end

  dfs_clock_gate u_config_gate (
    .clk        (aclk),
    .enable     (fabric_reset | config_write),
    .test_enable(test_enable),
    .gated_clk  (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (fabric_reset) begin
      cfg_stream_enable  <= '0;
      irq_enable         <= '0;
      cfg_det_factor     <= DET_FACTOR_RESET;
      cfg_det_smooth     <= DET_SMOOTH_RESET;
      cfg_det_floor      <= DET_FLOOR_RESET;
      cfg_det_learn      <= DET_LEARN_RESET;
      cfg_det_max_active <= DET_MAX_ACTIVE_RESET;
      cfg_max_width      <= MAX_WIDTH_RESET;
    end else begin
      unique case ({fabric_address, 2'b00})
        CTRL_OFFSET:           cfg_stream_enable  <= written_word[1:0];
        IRQ_ENABLE_OFFSET:     irq_enable         <= written_word[5:0];
        DET_FACTOR_OFFSET:     cfg_det_factor     <= written_word[7:0];
        DET_SHIFT_OFFSET: begin
          cfg_det_smooth <= written_word[2:0];
          cfg_det_floor  <= written_word[11:8];
        end
        DET_LEARN_OFFSET:      cfg_det_learn      <= written_word[15:0];
        DET_MAX_ACTIVE_OFFSET: cfg_det_max_active <= written_word[9:0];
        MAX_WIDTH_OFFSET:      cfg_max_width      <= written_word[11:0];
        default: ;
      endcase
    end
  end

  // TEMPLATE COMMIT
  // The matcher holds tpl_apply for two clk cycles, which contain exactly one aclk edge. A commit
  // written at that same edge stays pending, so it is applied at the next record boundary.
  logic [TEMPLATES-1:0] commit_bits;
  logic [TEMPLATES-1:0] apply_bits;

  assign commit_bits = register_write && {fabric_address, 2'b00} == TPL_COMMIT_OFFSET && w_strobe[0] ?
                       w_data[TEMPLATES-1:0] : '0;
  assign apply_bits  = tpl_apply ? tpl_apply_mask : '0;

  always_ff @(posedge aclk) begin
    if (fabric_reset)
      tpl_commit_pending <= '0;
    else
      tpl_commit_pending <= tpl_commit_pending & ~apply_bits | commit_bits;
  end

  // TEMPLATE SHADOW AND ACTIVE SET
  typedef struct packed {
    logic        enable;
    logic [4:0]  span_max;
    logic [4:0]  span_min;
    logic [7:0]  count;
    logic [19:0] pri_max;
    logic [19:0] pri_min;
    logic [11:0] width_max;
    logic [11:0] width_min;
  } template_t;

  logic               template_write;
  template_register_t written_register;

  assign template_write   = register_write && fabric_address[15:7] == TEMPLATE_BASE[15:7];
  assign written_register = template_register_t'(fabric_address[3:2]);

  for (genvar template = 0; template < TEMPLATES; template++) begin : templates
    template_t shadow;
    template_t active;
    logic      shadow_write;
    logic      shadow_clock;
    logic      active_clock;

    assign template_words[template][TEMPLATE_WIDTH]   = {4'd0, shadow.width_max, 4'd0, shadow.width_min};
    assign template_words[template][TEMPLATE_PRI_MIN] = {12'd0, shadow.pri_min};
    assign template_words[template][TEMPLATE_PRI_MAX] = {12'd0, shadow.pri_max};
    assign template_words[template][TEMPLATE_MATCH]   =
      {shadow.enable, 10'd0, shadow.span_max, 3'd0, shadow.span_min, shadow.count};

    assign shadow_write = template_write && fabric_address[6:4] == 3'(template);

    dfs_clock_gate u_shadow_gate (
      .clk        (aclk),
      .enable     (fabric_reset | shadow_write),
      .test_enable(test_enable),
      .gated_clk  (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
      if (fabric_reset)
        shadow <= '0;
      else begin
        unique case (written_register)
          TEMPLATE_WIDTH: begin
            shadow.width_min <= written_word[11:0];
            shadow.width_max <= written_word[27:16];
          end
          TEMPLATE_PRI_MIN: shadow.pri_min <= written_word[19:0];
          TEMPLATE_PRI_MAX: shadow.pri_max <= written_word[19:0];
          TEMPLATE_MATCH: begin
            shadow.count    <= written_word[7:0];
            shadow.span_min <= written_word[12:8];
            shadow.span_max <= written_word[20:16];
            shadow.enable   <= written_word[31];
          end
        endcase
      end
    end

    dfs_clock_gate u_active_gate (
      .clk        (aclk),
      .enable     (fabric_reset | apply_bits[template]),
      .test_enable(test_enable),
      .gated_clk  (active_clock)
    );

    always_ff @(posedge active_clock) begin
      if (fabric_reset)
        active <= '0;
      else
        active <= shadow;
    end

    assign tpl_enable[template]    = active.enable;
    assign tpl_width_min[template] = active.width_min;
    assign tpl_width_max[template] = active.width_max;
    assign tpl_pri_min[template]   = active.pri_min;
    assign tpl_pri_max[template]   = active.pri_max;
    assign tpl_count[template]     = active.count;
    assign tpl_span_min[template]  = active.span_min;
    assign tpl_span_max[template]  = active.span_max;
  end

  // READ DATA
  // The core answers with the whole word. Its upper part is kept for the *_HIGH registers, which
  // are served here without going back to the core.
  logic [63:0] core_response;
  logic        read_data_load;
  logic        read_data_clock;
  logic        record_high_load;
  logic        record_high_clock;
  logic        context_high_load;

  assign read_data_load    = finish & ~serving_write;
  assign record_high_load  = core_answered & ~response_error & decoded_record & ~serving_write;
  assign context_high_load = core_answered & ~response_error & decoded_context & ~serving_write;

  dfs_clock_gate u_read_data_gate (
    .clk        (aclk),
    .enable     (fabric_reset | read_data_load),
    .test_enable(test_enable),
    .gated_clk  (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (fabric_reset | finish_error)
      s_axi_rdata <= '0;
    else if (register_read)
      s_axi_rdata <= fabric_word;
    else
      s_axi_rdata <= core_response[31:0];
  end

  dfs_clock_gate u_record_high_gate (
    .clk        (aclk),
    .enable     (fabric_reset | record_high_load),
    .test_enable(test_enable),
    .gated_clk  (record_high_clock)
  );

  always_ff @(posedge record_high_clock) begin
    if (fabric_reset)
      record_high <= '0;
    else
      record_high <= core_response[63:32];
  end

  always_ff @(posedge aclk) begin
    if (fabric_reset)
      context_high <= '0;
    else if (context_high_load)
      context_high <= core_response[45:32];
  end

  // CORE SIDE OF THE HANDSHAKE
  // The core reset answers every open request with SLVERR, even one the fabric side issued at the
  // last edge before it, so no request survives a reset to be served later. The fabric reset
  // returns both toggles to zero. A read already handed to a unit runs to its acknowledge, because
  // the units expect the request held until then, and its data is dropped.
  logic request_pending;
  logic unit_busy;
  logic unit_ack;
  logic answer_pending;
  logic start_register;
  logic start_context;
  logic start_record;
  logic answer_unit;
  logic answer;
  logic [8:0] read_index;

  assign request_pending = (request_toggle ^ acknowledge_toggle) & ~fabric_reset;
  assign unit_busy       = context_read_request | record_read_request;
  assign unit_ack        = context_read_request & context_read_ack | record_read_request & record_read_ack;
  assign start_register  = request_pending & ~decoded_unit_read;
  assign start_context   = request_pending & decoded_unit_read & decoded_context & ~unit_busy;
  assign start_record    = request_pending & decoded_unit_read & decoded_record & ~unit_busy;
  assign answer_unit     = answer_pending & unit_ack & ~fabric_reset;
  assign answer          = start_register | answer_unit;

  always_ff @(posedge clk) begin
    if (fabric_reset) begin
      acknowledge_toggle <= 1'b0;
      answer_pending     <= 1'b0;
    end else if (reset) begin
      acknowledge_toggle <= request_toggle;
      answer_pending     <= 1'b0;
    end else begin
      if (answer)
        acknowledge_toggle <= request_toggle;
      if (start_context | start_record)
        answer_pending <= 1'b1;
      else if (answer_unit)
        answer_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_read_request <= 1'b0;
      record_read_request  <= 1'b0;
      response_error       <= 1'b1;
    end else begin
      if (start_context)
        context_read_request <= 1'b1;
      else if (context_read_ack)
        context_read_request <= 1'b0;
      if (start_record)
        record_read_request <= 1'b1;
      else if (record_read_ack)
        record_read_request <= 1'b0;
      if (answer)
        response_error <= 1'b0;
    end
  end

  // RECORD(n) and CONTEXT(c) both take their index from address bits 11:3.
  always_ff @(posedge clk) begin
    if (start_context | start_record)
      read_index <= ar_address[11:3];
  end

  assign context_read_index = read_index[4:0];
  assign record_read_stream = read_index[8];
  assign record_read_slot   = read_index[7:0];

  // DROP COUNTERS AND STATUS
  logic [DROP_KINDS-1:0]       drop_event;
  logic [DROP_KINDS-1:0]       status_sticky;
  logic [DROP_KINDS-1:0]       status_clear;
  logic [DROP_KINDS-1:0][31:0] drop_count;
  logic [5:0]                  status_word;

  always_ff @(posedge clk) begin
    if (reset)
      drop_event <= '0;
    else
      drop_event <= {pulse_drop[1], pulse_drop[0], sample_drop[1], sample_drop[0], event_drop};
  end

  for (genvar kind = 0; kind < DROP_KINDS; kind++) begin : counters
    logic [31:0] count;
    logic        counter_clock;

    dfs_clock_gate u_counter_gate (
      .clk        (clk),
      .enable     (reset | drop_event[kind]),
      .test_enable(test_enable),
      .gated_clk  (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset)
        count <= '0;
      else
        count <= count + 32'd1;
    end

    assign drop_count[kind] = count;
  end

  // A drop in the same cycle as a clearing write stays set.
  assign status_clear = start_register && serving_write && decoded_core_register[STATUS_INDEX] && w_strobe[0] ?
                        w_data[DROP_KINDS:1] : '0;

  always_ff @(posedge clk) begin
    if (reset)
      status_sticky <= '0;
    else
      status_sticky <= status_sticky & ~status_clear | drop_event;
  end

  assign status_word = {status_sticky, event_pending};

  always_ff @(posedge clk) begin
    if (reset)
      irq <= 1'b0;
    else
      irq <= |(status_word & irq_enable);
  end

  // CORE RESPONSE
  logic [CORE_REGISTERS-1:0][31:0] core_values;
  logic [31:0]                     core_register_value;
  logic                            response_clock;

  assign core_values[STATUS_INDEX]           = {26'd0, status_word};
  assign core_values[SAMPLES_DROPPED0_INDEX] = drop_count[SAMPLE_DROP0];
  assign core_values[SAMPLES_DROPPED1_INDEX] = drop_count[SAMPLE_DROP1];
  assign core_values[PULSES_DROPPED0_INDEX]  = drop_count[PULSE_DROP0];
  assign core_values[PULSES_DROPPED1_INDEX]  = drop_count[PULSE_DROP1];
  assign core_values[EVENTS_DROPPED_INDEX]   = drop_count[EVENT_DROP];
  assign core_values[RECORD_POINTERS0_INDEX] = {7'd0, read_pointer0, 7'd0, ready_pointer0};
  assign core_values[RECORD_POINTERS1_INDEX] = {7'd0, read_pointer1, 7'd0, ready_pointer1};
  assign core_values[TICK0_INDEX]            = tick0;
  assign core_values[TICK1_INDEX]            = tick1;

  // Writes to the read-only core registers select nothing and answer with zero.
  always_comb begin
    core_register_value = '0;
    for (int index = 0; index < CORE_REGISTERS; index++)
      if (decoded_core_register[index] && !serving_write)
        core_register_value |= core_values[index];
  end

  dfs_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (reset | answer),
    .test_enable(test_enable),
    .gated_clk  (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (reset)
      core_response <= '0;
    else if (answer_unit)
      core_response <= record_read_request ? record_read_data : {18'd0, context_read_data};
    else
      core_response <= {32'd0, core_register_value};
  end

endmodule
