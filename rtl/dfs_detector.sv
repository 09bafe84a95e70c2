// Per-subchannel smoothed power, noise floor and threshold decision over the context store.
module dfs_detector (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        power_valid,
  input  logic        power_stream,
  input  logic        power_restart,
  input  logic [3:0]  power_index,
  input  logic [31:0] power_value,
  input  logic [7:0]  cfg_det_factor,
  input  logic [2:0]  cfg_det_smooth,
  input  logic [3:0]  cfg_det_floor,
  input  logic [15:0] cfg_det_learn,
  input  logic [9:0]  cfg_det_max_active,
  input  logic        context_read_request,
  input  logic [4:0]  context_read_index,
  output logic        context_read_ack,
  output logic [45:0] context_read_data,
  output logic        bank_hold,
  output logic        decision_valid,
  output logic        decision_stream,
  output logic        decision_restart,
  output logic [3:0]  decision_index,
  output logic        decision_active,
  output logic [31:0] decision_power
);

  localparam int DET_LATENCY     = 7;                 // power_valid to decision_valid
  localparam int WRITE_CYCLE     = 11;                // power_valid to context write
  localparam int STREAMS         = 2;
  localparam int SUBCHANNELS     = 16;
  localparam int POWER_BITS      = 32;
  localparam int FRACTION_BITS   = 8;                 // linear values in 1/256 units
  localparam int LINEAR_BITS     = POWER_BITS + FRACTION_BITS;
  localparam int DIFFERENCE_BITS = LINEAR_BITS + 1;
  localparam int EXPONENT_BITS   = 5;
  localparam int SMOOTH_MANTISSA = 11;
  localparam int FLOOR_MANTISSA  = 13;
  localparam int FACTOR_BITS     = 8;
  localparam int FACTOR_FRACTION = 4;                 // DET_FACTOR is Q4.4
  localparam int PRODUCT_BITS    = FLOOR_MANTISSA + FACTOR_BITS;
  localparam int THRESHOLD_BITS  = LINEAR_BITS + FACTOR_BITS;
  localparam int RUN_BITS        = 10;
  localparam int COUNT_BITS      = 16;
  localparam logic [RUN_BITS-1:0]   RUN_MAX         = '1;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX       = '1;
  localparam logic [3:0]            LAST_SUBCHANNEL = 4'(SUBCHANNELS - 1);

  typedef struct packed {
    logic [EXPONENT_BITS-1:0]   smooth_exponent;
    logic [SMOOTH_MANTISSA-1:0] smooth_mantissa;
    logic [EXPONENT_BITS-1:0]   floor_exponent;
    logic [FLOOR_MANTISSA-1:0]  floor_mantissa;
    logic                       active;
    logic                       forced;
    logic [RUN_BITS-1:0]        run;
  } context_t;

  // FLOAT FORMAT
  function automatic logic [EXPONENT_BITS-1:0] float_exponent(input logic [LINEAR_BITS-1:0] linear,
                                                              input int mantissa_bits);
    logic [EXPONENT_BITS-1:0] exponent;
    exponent = '0;
    for (int position = 0; position < LINEAR_BITS; position++)
      if (linear[position] && position >= mantissa_bits)
        exponent = EXPONENT_BITS'(position - mantissa_bits + 1);
    return exponent;
  endfunction

  function automatic logic [LINEAR_BITS-1:0] float_decode(input logic [FLOOR_MANTISSA-1:0] mantissa,
                                                          input logic [EXPONENT_BITS-1:0] exponent);
    return LINEAR_BITS'(mantissa) << exponent;
  endfunction

  // ARRIVAL
  logic                   restart_frame;
  logic [SUBCHANNELS-1:0] stream_visited;
  logic [COUNT_BITS-1:0]  frame_count;
  logic                   first_visit;
  logic                   learning;

  logic [STREAMS-1:0][SUBCHANNELS-1:0] context_valid;
  logic [STREAMS-1:0][COUNT_BITS-1:0]  learn_count;

  // The restart point clears the stream state before it is looked up.
  assign restart_frame  = power_restart && power_index == '0;
  assign stream_visited = context_valid[power_stream];
  assign frame_count    = restart_frame ? '0 : learn_count[power_stream];
  assign first_visit    = restart_frame || !stream_visited[power_index];
  assign learning       = frame_count < cfg_det_learn;

  // STREAM STATE
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic                   selected;
    logic                   state_enable;
    logic                   state_clock;
    logic [SUBCHANNELS-1:0] visited;
    logic [COUNT_BITS-1:0]  frames;

    assign selected     = power_valid && power_stream == 1'(stream);
    assign state_enable = reset || (selected && (restart_frame || power_index == LAST_SUBCHANNEL
                                                 || !visited[power_index]));

    dfs_clock_gate u_state_gate (
      .clk        (clk),
      .enable     (state_enable),
      .test_enable(test_enable),
      .gated_clk  (state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (reset) begin
        visited <= '0;
        frames  <= '0;
      end else if (selected) begin
        if (restart_frame) begin
          visited <= SUBCHANNELS'(1);
          frames  <= '0;
        end else begin
          visited[power_index] <= 1'b1;
          if (power_index == LAST_SUBCHANNEL && frames != COUNT_MAX)
            frames <= frames + 1'b1;
        end
      end
    end

    assign context_valid[stream] = visited;
    assign learn_count[stream]   = frames;
  end

  // CONTEXT MEMORY
  // Readback uses the read port only in a cycle without a power. While it waits, bank_hold makes
  // the scheduler leave one cycle without a slot, which arrives here as a cycle without a power.
  // The macro is never read at the address that is written in the same cycle, so a readback that
  // meets the write of its own context takes the word being written instead.
  logic           readback_issue;
  logic           readback_write_hit;
  logic [1:0]     readback_pending;
  logic           readback_forwarded;
  logic           forward_clock;
  logic           write_valid;
  logic [4:0]     write_context;
  context_t       write_word;
  context_t       forward_word;
  context_t       context_word;

  assign readback_issue     = context_read_request && !power_valid && readback_pending == '0;
  assign readback_write_hit = write_valid && write_context == context_read_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      readback_pending   <= '0;
      readback_forwarded <= 1'b0;
      bank_hold          <= 1'b0;
    end else begin
      readback_pending <= {readback_pending[0], readback_issue};
      if (readback_issue) readback_forwarded <= readback_write_hit;
      bank_hold <= context_read_request && !readback_issue && readback_pending == '0;
    end
  end

  dfs_clock_gate u_forward_gate (
    .clk        (clk),
    .enable     (readback_issue && readback_write_hit),
    .test_enable(test_enable),
    .gated_clk  (forward_clock)
  );

  always_ff @(posedge forward_clock) forward_word <= write_word;

  dfs_context_ram u_context_ram (
    .clk          (clk),
    .read_enable  (power_valid || (readback_issue && !readback_write_hit)),
    .read_address (power_valid ? {power_stream, power_index} : context_read_index),
    .read_data    (context_word),
    .write_enable (write_valid),
    .write_address(write_context),
    .write_data   (write_word)
  );

  assign context_read_ack  = readback_pending[1];
  assign context_read_data = readback_forwarded ? forward_word : context_word;

  // POINT TRACK
  // Entry n belongs to the power that arrived n cycles ago.
  logic [WRITE_CYCLE:1]                 track_valid;
  logic [WRITE_CYCLE:1][4:0]            track_context;
  logic [DET_LATENCY:1]                 track_restart;
  logic [DET_LATENCY:1][POWER_BITS-1:0] track_power;
  logic [7:1]                           track_first;
  logic [6:1]                           track_learning;

  always_ff @(posedge clk) begin
    if (reset)
      track_valid <= '0;
    else
      track_valid <= {track_valid[WRITE_CYCLE-1:1], power_valid};
    track_context  <= {track_context[WRITE_CYCLE-1:1], power_stream, power_index};
    track_restart  <= {track_restart[DET_LATENCY-1:1], power_restart};
    track_power    <= {track_power[DET_LATENCY-1:1], power_value};
    track_first    <= {track_first[6:1], first_visit};
    track_learning <= {track_learning[5:1], learning};
  end

  // CYCLE 2: DECODE SMOOTH
  // A first visit reads stale memory, so its smooth and floor start from zero and its flags are
  // ignored.
  logic [LINEAR_BITS-1:0]    smooth_linear_c3;
  logic [EXPONENT_BITS-1:0]  floor_exponent_c3;
  logic [FLOOR_MANTISSA-1:0] floor_mantissa_c3;
  logic                      forced_c3;
  logic [RUN_BITS-1:0]       run_c3;

  always_ff @(posedge clk) begin
    if (track_first[2])
      smooth_linear_c3 <= '0;
    else
      smooth_linear_c3 <= float_decode(FLOOR_MANTISSA'(context_word.smooth_mantissa),
                                       context_word.smooth_exponent);
    floor_exponent_c3 <= context_word.floor_exponent;
    floor_mantissa_c3 <= context_word.floor_mantissa;
    forced_c3         <= context_word.forced;
    run_c3            <= context_word.run;
  end

  // CYCLE 3: SMOOTH DIFFERENCE AND FLOOR PRODUCT
  logic signed [DIFFERENCE_BITS-1:0] smooth_difference_c4;
  logic [LINEAR_BITS-1:0]            smooth_linear_c4;
  logic [PRODUCT_BITS-1:0]           floor_product_c4;
  logic [EXPONENT_BITS-1:0]          floor_exponent_c4;
  logic [FLOOR_MANTISSA-1:0]         floor_mantissa_c4;
  logic                              forced_c4;
  logic [RUN_BITS-1:0]               run_c4;

  always_ff @(posedge clk) begin
    smooth_difference_c4 <= {1'b0, track_power[3], FRACTION_BITS'(0)} - {1'b0, smooth_linear_c3};
    smooth_linear_c4     <= smooth_linear_c3;
    floor_product_c4     <= PRODUCT_BITS'(floor_mantissa_c3) * PRODUCT_BITS'(cfg_det_factor);
    floor_exponent_c4    <= floor_exponent_c3;
    floor_mantissa_c4    <= floor_mantissa_c3;
    forced_c4            <= forced_c3;
    run_c4               <= run_c3;
  end

  // CYCLE 4: SMOOTH STEP
  logic [2:0]                        smooth_shift;
  logic signed [DIFFERENCE_BITS-1:0] smooth_step_c5;
  logic [LINEAR_BITS-1:0]            smooth_linear_c5;
  logic [PRODUCT_BITS-1:0]           floor_product_c5;
  logic [EXPONENT_BITS-1:0]          floor_exponent_c5;
  logic [FLOOR_MANTISSA-1:0]         floor_mantissa_c5;
  logic                              forced_c5;
  logic [RUN_BITS-1:0]               run_c5;

  assign smooth_shift = track_first[4] ? '0 : cfg_det_smooth;

  always_ff @(posedge clk) begin
    smooth_step_c5    <= smooth_difference_c4 >>> smooth_shift;
    smooth_linear_c5  <= smooth_linear_c4;
    floor_product_c5  <= floor_product_c4;
    floor_exponent_c5 <= floor_exponent_c4;
    floor_mantissa_c5 <= floor_mantissa_c4;
    forced_c5         <= forced_c4;
    run_c5            <= run_c4;
  end

  // CYCLE 5: SMOOTH UPDATE, THRESHOLD AND FLOOR DECODE
  // Lf * DET_FACTOR is formed as (mantissa * DET_FACTOR) << exponent, which is the same product.
  logic [LINEAR_BITS-1:0]    smooth_next_c6;
  logic [THRESHOLD_BITS-1:0] threshold_c6;
  logic [LINEAR_BITS-1:0]    floor_linear_c6;
  logic                      hold_c6;
  logic [RUN_BITS-1:0]       run_increment_c6;

  always_ff @(posedge clk) begin
    smooth_next_c6 <= LINEAR_BITS'(DIFFERENCE_BITS'(smooth_linear_c5) + smooth_step_c5);
    threshold_c6   <= THRESHOLD_BITS'(floor_product_c5) << floor_exponent_c5;
    if (track_first[5]) begin
      floor_linear_c6 <= '0;
      hold_c6         <= 1'b0;
    end else begin
      floor_linear_c6 <= float_decode(floor_mantissa_c5, floor_exponent_c5);
      hold_c6         <= forced_c5 || (cfg_det_max_active != '0 && run_c5 >= cfg_det_max_active);
    end
    run_increment_c6 <= run_c5 == RUN_MAX ? RUN_MAX : run_c5 + 1'b1;
  end

  // CYCLE 6: DECISION
  logic                              above;
  logic                              active_c7;
  logic                              forced_c7;
  logic [RUN_BITS-1:0]               run_c7;
  logic signed [DIFFERENCE_BITS-1:0] floor_difference_c7;
  logic [LINEAR_BITS-1:0]            floor_linear_c7;
  logic [LINEAR_BITS-1:0]            smooth_next_c7;
  logic [EXPONENT_BITS-1:0]          smooth_exponent_c7;
  logic                              decide;

  assign above  = (THRESHOLD_BITS'(smooth_next_c6) << FACTOR_FRACTION) > threshold_c6;
  assign decide = above && !hold_c6 && !track_learning[6] && !track_first[6];

  always_ff @(posedge clk) begin
    active_c7           <= decide;
    forced_c7           <= above && hold_c6;
    run_c7              <= decide ? run_increment_c6 : '0;
    floor_difference_c7 <= {1'b0, smooth_next_c6} - {1'b0, floor_linear_c6};
    floor_linear_c7     <= floor_linear_c6;
    smooth_next_c7      <= smooth_next_c6;
    smooth_exponent_c7  <= float_exponent(smooth_next_c6, SMOOTH_MANTISSA);
  end

  // CYCLE 7: FLOOR STEP AND SMOOTH MANTISSA
  logic [3:0]                        floor_shift;
  logic signed [DIFFERENCE_BITS-1:0] floor_step_c8;
  logic [LINEAR_BITS-1:0]            floor_linear_c8;
  logic [EXPONENT_BITS-1:0]          smooth_exponent_c8;
  logic [SMOOTH_MANTISSA-1:0]        smooth_mantissa_c8;
  logic                              active_c8;
  logic                              forced_c8;
  logic [RUN_BITS-1:0]               run_c8;

  assign floor_shift = track_first[7] ? '0 : cfg_det_floor;

  always_ff @(posedge clk) begin
    if (active_c7)
      floor_step_c8 <= '0;
    else
      floor_step_c8 <= floor_difference_c7 >>> floor_shift;
    floor_linear_c8    <= floor_linear_c7;
    smooth_exponent_c8 <= smooth_exponent_c7;
    smooth_mantissa_c8 <= SMOOTH_MANTISSA'(smooth_next_c7 >> smooth_exponent_c7);
    active_c8          <= active_c7;
    forced_c8          <= forced_c7;
    run_c8             <= run_c7;
  end

  // CYCLE 8: FLOOR UPDATE
  logic [LINEAR_BITS-1:0]     floor_next_c9;
  logic [EXPONENT_BITS-1:0]   smooth_exponent_c9;
  logic [SMOOTH_MANTISSA-1:0] smooth_mantissa_c9;
  logic                       active_c9;
  logic                       forced_c9;
  logic [RUN_BITS-1:0]        run_c9;

  always_ff @(posedge clk) begin
    floor_next_c9      <= LINEAR_BITS'(DIFFERENCE_BITS'(floor_linear_c8) + floor_step_c8);
    smooth_exponent_c9 <= smooth_exponent_c8;
    smooth_mantissa_c9 <= smooth_mantissa_c8;
    active_c9          <= active_c8;
    forced_c9          <= forced_c8;
    run_c9             <= run_c8;
  end

  // CYCLE 9: FLOOR EXPONENT
  logic [LINEAR_BITS-1:0]     floor_next_c10;
  logic [EXPONENT_BITS-1:0]   floor_exponent_c10;
  logic [EXPONENT_BITS-1:0]   smooth_exponent_c10;
  logic [SMOOTH_MANTISSA-1:0] smooth_mantissa_c10;
  logic                       active_c10;
  logic                       forced_c10;
  logic [RUN_BITS-1:0]        run_c10;

  always_ff @(posedge clk) begin
    floor_next_c10      <= floor_next_c9;
    floor_exponent_c10  <= float_exponent(floor_next_c9, FLOOR_MANTISSA);
    smooth_exponent_c10 <= smooth_exponent_c9;
    smooth_mantissa_c10 <= smooth_mantissa_c9;
    active_c10          <= active_c9;
    forced_c10          <= forced_c9;
    run_c10             <= run_c9;
  end

  // CYCLE 10: CONTEXT WORD
  always_ff @(posedge clk) begin
    write_word.smooth_exponent <= smooth_exponent_c10;
    write_word.smooth_mantissa <= smooth_mantissa_c10;
    write_word.floor_exponent  <= floor_exponent_c10;
    write_word.floor_mantissa  <= FLOOR_MANTISSA'(floor_next_c10 >> floor_exponent_c10);
    write_word.active          <= active_c10;
    write_word.forced          <= forced_c10;
    write_word.run             <= run_c10;
  end

  // CYCLE 11: WRITE BACK
  assign write_valid   = track_valid[WRITE_CYCLE];
  assign write_context = track_context[WRITE_CYCLE];

  // DECISION
  assign decision_valid   = track_valid[DET_LATENCY];
  assign decision_stream  = track_context[DET_LATENCY][4];
  assign decision_index   = track_context[DET_LATENCY][3:0];
  assign decision_restart = track_restart[DET_LATENCY];
  assign decision_power   = track_power[DET_LATENCY];
  assign decision_active  = active_c7;

endmodule
