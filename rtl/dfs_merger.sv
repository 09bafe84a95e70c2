// Merges active subchannel decisions into pulse records.
module dfs_merger (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [1:0]  cfg_stream_enable,
  input  logic [11:0] cfg_max_width,
  input  logic        decision_valid,
  input  logic        decision_stream,
  input  logic        decision_restart,
  input  logic [3:0]  decision_index,
  input  logic        decision_active,
  input  logic [31:0] decision_power,
  input  logic [8:0]  read_pointer0,
  input  logic [8:0]  read_pointer1,
  output logic        record_write_valid,
  output logic        record_write_stream,
  output logic [7:0]  record_write_slot,
  output logic [63:0] record_write_data,
  output logic        record_join_valid,
  output logic        record_join_stream,
  output logic [7:0]  record_join_slot,
  output logic [7:0]  record_join_top,
  output logic [8:0]  ready_pointer0,
  output logic [8:0]  ready_pointer1,
  output logic [1:0]  stream_restart,
  output logic [31:0] tick0,
  output logic [31:0] tick1,
  output logic [1:0]  pulse_drop
);

  localparam int ENTRIES         = 16;
  localparam int PAIRS           = ENTRIES * (ENTRIES - 1) / 2;
  localparam int PEAK_MANTISSA   = 7;
  localparam int POWER_BITS      = 32;
  localparam int INDEX_BITS      = 4;
  localparam int HALF_POWER      = POWER_BITS / 2;
  localparam int HALF_PRODUCT    = HALF_POWER + INDEX_BITS;
  localparam int PRODUCT_BITS    = POWER_BITS + INDEX_BITS;
  localparam int ARRIVAL_BITS    = 24;
  localparam int LAST_BITS       = 12;
  localparam int WINDOW_BITS     = 13;
  localparam int SUM_P_BITS      = 48;
  localparam int SUM_PK_BITS     = 52;
  localparam int SUM_P_LOW       = 24;
  localparam int SUM_PK_LOW      = 26;
  localparam int CENTRE_FRACTION = 4;
  localparam int QUOTIENT_BITS   = 8;
  localparam int REMAINDER_BITS  = SUM_P_BITS;
  localparam int TRIAL_LOW       = 25;
  localparam int TRIAL_HIGH      = REMAINDER_BITS + 1 - TRIAL_LOW;

  localparam logic [3:0]  LAST_INDEX       = 4'd15;
  localparam logic [8:0]  RING_SLOTS       = 9'd256;
  localparam logic [11:0] WIDTH_LIMIT      = 12'd4095;
  localparam logic [31:0] RX0_TICKS        = 32'd2;
  localparam logic [31:0] RX1_TICKS        = 32'd1;
  localparam logic [2:0]  LAST_DIVIDE_STEP = 3'(QUOTIENT_BITS - 1);

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_stream;
  logic        in_restart;
  logic [3:0]  in_index;
  logic        in_active;
  logic [31:0] in_power;
  logic [1:0]  enabled;                 // own copy of cfg_stream_enable
  logic [1:0]  enabled_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid       <= 1'b0;
      enabled        <= '0;
      enabled_before <= '0;
    end else begin
      in_valid       <= decision_valid;
      enabled        <= cfg_stream_enable;
      enabled_before <= enabled;
    end
  end

  always_ff @(posedge clk) begin
    in_stream  <= decision_stream;
    in_restart <= decision_restart;
    in_index   <= decision_index;
    in_active  <= decision_active;
    in_power   <= decision_power;
  end

  // DECISION PREPARATION
  logic [4:0]  in_exponent;
  logic [15:0] in_onehot;
  logic        dec_valid;
  logic        dec_stream;
  logic        dec_restart;
  logic        dec_first;               // index 0 of a stream's first frame
  logic        dec_frame_start;
  logic        dec_frame_end;
  logic        dec_active;
  logic [3:0]  dec_index;
  logic [15:0] dec_onehot;
  logic [15:0] dec_spread;              // subchannels k-1 to k+1
  logic [31:0] dec_power;
  logic [4:0]  dec_exponent;
  logic [HALF_PRODUCT-1:0] dec_product_low;    // low half of the power times the index
  logic [HALF_PRODUCT-1:0] dec_product_high;   // high half of the power times the index

  // The index has four bits, so each half product is the sum of four shifted copies. Written
  // as a product, the zero-extended operands make the Booth mapping three times larger.
  function automatic logic [HALF_PRODUCT-1:0] times_index(input logic [HALF_POWER-1:0] half,
                                                          input logic [INDEX_BITS-1:0] index);
    return (index[0] ? HALF_PRODUCT'(half)      : '0)
         + (index[1] ? HALF_PRODUCT'(half) << 1 : '0)
         + (index[2] ? HALF_PRODUCT'(half) << 2 : '0)
         + (index[3] ? HALF_PRODUCT'(half) << 3 : '0);
  endfunction

  always_comb begin
    in_exponent = '0;
    for (int position = PEAK_MANTISSA; position < POWER_BITS; position++)
      if (in_power[position]) in_exponent = 5'(position - PEAK_MANTISSA + 1);
  end

  assign in_onehot = 16'b1 << in_index;

  always_ff @(posedge clk) begin
    if (reset) dec_valid <= 1'b0;
    else       dec_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    dec_stream       <= in_stream;
    dec_restart      <= in_restart;
    dec_first        <= in_restart & (in_index == '0);
    dec_active       <= in_active;
    dec_index        <= in_index;
    dec_onehot       <= in_onehot;
    dec_power        <= in_power;
    dec_exponent     <= in_exponent;
    dec_product_low  <= times_index(in_power[HALF_POWER-1:0], in_index);
    dec_product_high <= times_index(in_power[POWER_BITS-1:HALF_POWER], in_index);
  end

  assign dec_frame_start = dec_onehot[0];
  assign dec_frame_end   = dec_onehot[LAST_INDEX];
  assign dec_spread      = dec_onehot | (dec_onehot << 1) | (dec_onehot >> 1);

  // ENTRY VIEWS
  logic [ENTRIES-1:0]       entry_open;       // taking decisions
  logic [ENTRIES-1:0]       entry_waiting;    // closed, waiting for the divider
  logic [ENTRIES-1:0]       entry_touched;    // took a decision in the current frame
  logic [ENTRIES-1:0]       entry_wide;       // width reaches MAX_WIDTH at the frame end
  logic [ENTRIES-1:0]       entry_closed;
  logic [ENTRIES-1:0]       entry_stream;
  logic [ENTRIES-1:0][15:0] entry_mask;
  logic [ENTRIES-1:0][7:0]  entry_slot;
  logic [ENTRIES-1:0][LAST_BITS-1:0] entry_last;   // tick of the last frame with a decision
  logic [ENTRIES-1:0][WINDOW_BITS-1:0] entry_arrival;   // low bits of the tick of the first frame
  logic [ENTRIES-1:0][3:0]  entry_lowest;
  logic [ENTRIES-1:0][3:0]  entry_highest;
  logic [ENTRIES-1:0][11:0] entry_peak;
  logic [ENTRIES-1:0][SUM_P_LOW-1:0]              entry_sum_p_low;
  logic [ENTRIES-1:0][SUM_P_BITS-SUM_P_LOW-1:0]    entry_sum_p_high;
  logic [ENTRIES-1:0]                              entry_carry_p;
  logic [ENTRIES-1:0][SUM_PK_LOW-1:0]             entry_sum_pk_low;
  logic [ENTRIES-1:0][SUM_PK_BITS-SUM_PK_LOW-1:0] entry_sum_pk_high;
  logic [ENTRIES-1:0]                              entry_carry_pk;

  // FRAME END AND STREAM EVENTS
  logic       frame_end_pending;        // the previous decision ended a frame
  logic       frame_end_stream;
  logic       live;                     // registered from the input stage
  logic       active_live;
  logic       restart_now;
  logic [1:0] restart_first;            // restart point of a run's first frame
  logic [1:0] restart_stream;
  logic [1:0] enable_rise;
  logic [1:0] disable_fall;
  logic [1:0] running;                  // the run's first frame has reached the merger
  logic [1:0] running_next;

  // A stream restarts at the rise of its enable. Until the first frame of the new run arrives,
  // its decisions come from frames of the previous run still in the pipeline and are ignored.
  // The first frame's restart point restarts the stream again. That finds nothing to clear
  // unless a re-enable early in the previous run let that run's restart point in first.
  // live is registered from the values that enabled and running take at the same edge, which
  // keeps the stream selects off the match loop.
  assign active_live    = live & dec_active;
  assign restart_now    = live & dec_first;
  assign restart_first  = {restart_now & dec_stream, restart_now & ~dec_stream};
  assign enable_rise    = enabled & ~enabled_before;
  assign disable_fall   = enabled_before & ~enabled;
  assign restart_stream = enable_rise | restart_first;

  assign running_next = enabled & (running | restart_first);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= '0;
      live    <= 1'b0;
    end else begin
      running <= running_next;
      live    <= in_valid & cfg_stream_enable[in_stream] & (running_next[in_stream] | (in_restart & in_index == '0));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) frame_end_pending <= 1'b0;
    else       frame_end_pending <= live & dec_frame_end;
  end

  always_ff @(posedge clk)
    frame_end_stream <= dec_stream;

  // OPEN PULSE MATCH
  logic [ENTRIES-1:0][ENTRIES-1:0] older;  // older[i][j]: entry j opened before entry i
  logic [ENTRIES-1:0] same_frame_stream;
  logic [ENTRIES-1:0] frame_closing;
  logic [ENTRIES-1:0] survivor;
  logic [ENTRIES-1:0] disable_closing;
  logic [ENTRIES-1:0] discard;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] stream_match;     // entry of the stream of the decision in dec
  logic [ENTRIES-1:0] matching;         // would take an active decision
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] sel;
  logic [ENTRIES-1:0] absorbed;         // younger of two hit entries, joined into the older
  logic [15:0]        hit_mask;
  logic [15:0]        shape_mask;
  logic [ENTRIES-1:0] alloc;
  logic [ENTRIES-1:0] free_choice;
  logic               any_free;
  logic [1:0][8:0]    committed;        // records still to come from the run's entries, plus those given a slot
  logic               upd_join;         // a join one cycle ago, which the count takes then
  logic               upd_stream;
  logic [8:0]         stream_committed;
  logic [8:0]         stream_read_pointer;
  logic               ring_full;
  logic               new_pulse;
  logic               can_open;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      same_frame_stream[e] = frame_end_pending & entry_open[e] & (entry_stream[e] == frame_end_stream);
      frame_closing[e]     = same_frame_stream[e] & (~entry_touched[e] | entry_wide[e]);
      survivor[e]          = same_frame_stream[e] & entry_touched[e] & ~entry_wide[e];
      disable_closing[e]   = entry_open[e] & disable_fall[entry_stream[e]] & ~frame_closing[e];
      discard[e]           = restart_stream[entry_stream[e]] & (entry_open[e] | entry_waiting[e]);
      eligible[e]          = entry_open[e] & stream_match[e] & ~frame_closing[e] & ~dec_first;
      matching[e]          = eligible[e] & |(entry_mask[e] & dec_onehot);
      hit[e]               = active_live & matching[e];
    end
  end

  // The oldest matching entry takes the decision. A decision reaches at most two entries, and
  // the younger one is then joined into it: its mask here, its sums and bounds in the update.
  always_comb
    for (int e = 0; e < ENTRIES; e++) begin
      sel[e]      = hit[e] & ~|(hit & older[e]);
      absorbed[e] = hit[e] & |(hit & older[e]);
    end

  // The new mask is written into the chosen entry or a new one, only for a live active
  // decision, when the matching entries are the hit ones. ORing their masks rather than the
  // absorbed one's keeps the age matrix and the decision's stream out of this path.
  always_comb begin
    hit_mask = '0;
    for (int e = 0; e < ENTRIES; e++)
      hit_mask |= entry_mask[e] & {16{matching[e]}};
  end

  // The stream compare is registered from the input stage, with the stream that an entry opened
  // in this cycle takes, which keeps the wide fanout of dec_stream off the match loop.
  always_ff @(posedge clk)
    for (int e = 0; e < ENTRIES; e++)
      stream_match[e] <= (alloc[e] ? dec_stream : entry_stream[e]) == in_stream;

  assign shape_mask          = hit_mask | dec_spread;
  assign stream_committed    = committed[dec_stream];
  assign stream_read_pointer = dec_stream ? read_pointer1 : read_pointer0;
  assign ring_full           = ~dec_restart & ((stream_committed ^ stream_read_pointer) == RING_SLOTS);
  assign new_pulse           = active_live & ~|hit;
  assign can_open            = new_pulse & any_free & ~ring_full;
  assign alloc               = can_open ? free_choice : '0;

  // RECORD COUNT, TICKS AND DROPS
  logic [1:0][31:0] tick;
  logic [31:0]      stream_tick;
  logic [31:0]      frame_tick;         // tick of a frame starting in dec
  logic [WINDOW_BITS-1:0] decision_tick;   // tick of the frame of the decision in dec, for a new entry

  assign stream_tick   = tick[dec_stream];
  assign frame_tick    = dec_first ? '0 : stream_tick + (dec_stream ? RX1_TICKS : RX0_TICKS);
  assign decision_tick = dec_frame_start ? frame_tick[WINDOW_BITS-1:0] : stream_tick[WINDOW_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      committed      <= '0;
      stream_restart <= '0;
      pulse_drop     <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (restart_stream[s])
          committed[s] <= {8'd0, can_open & (dec_stream == 1'(s))};
        else if (can_open && dec_stream == 1'(s) && !(upd_join && upd_stream == 1'(s)))
          committed[s] <= committed[s] + 9'd1;
        else if (upd_join && upd_stream == 1'(s) && !(can_open && dec_stream == 1'(s)))
          committed[s] <= committed[s] - 9'd1;
      end
      stream_restart <= restart_stream;
      pulse_drop     <= {2{new_pulse & ~can_open}} & {dec_stream, ~dec_stream};
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_tick
    logic        tick_clk;
    logic [31:0] tick_n;                // held inverted, so tick0 and tick1 come straight from QN

    // Cleared at the enable, and the first frame of the run has tick 0 as well
    dfs_clock_gate u_tick_gate (
      .clk        (clk),
      .enable     (reset | enable_rise[s] | (live & dec_frame_start & (dec_stream == 1'(s)))),
      .test_enable(test_enable),
      .gated_clk  (tick_clk)
    );

    always_ff @(posedge tick_clk)
      tick_n <= (reset | enable_rise[s]) ? '1 : ~frame_tick;

    assign tick[s] = ~tick_n;
  end

  assign tick0 = tick[0];
  assign tick1 = tick[1];

  // ENTRY STATE
  logic [ENTRIES-1:0]                  taken;
  logic [7:0]                          open_slot;            // slot of an entry opened in this cycle
  logic [ENTRIES-1:0]                  slot_shift;           // younger than the entry joined one cycle ago
  logic [11:0]                         width_limit;          // MAX_WIDTH, 0 taken as 4095
  logic [11:0]                         in_frame_ticks;
  logic                                first_frame_wide;
  logic [WINDOW_BITS-1:0]              wide_arrival;         // latest arrival that is wide at the frame end
  logic [ENTRIES-1:0]                  width_reached;

  // An entry takes its slot when it opens, the stream's record count before it. A join frees the
  // younger entry's slot, and every younger entry and record of the stream moves down one slot,
  // so slots stay consecutive and in arrival order.
  assign open_slot = restart_stream[dec_stream] ? '0
                   : stream_committed[7:0] - 8'(upd_join & (upd_stream == dec_stream));

  // Width check
  // The wide flags matter only at a frame end. They are registered while the frame's last decision
  // is in dec, against a bound registered while it was in the input stage. dec then holds index 14
  // of the same frame, so the stream's tick is already that of the ending frame. An open entry is
  // wide when its arrival is no later than that tick plus one frame minus MAX_WIDTH. Open pulses
  // span at most 4094 ticks, so the difference is exact as a signed number.
  assign width_limit    = (cfg_max_width == '0) ? WIDTH_LIMIT : cfg_max_width;
  assign in_frame_ticks = in_stream ? RX1_TICKS[11:0] : RX0_TICKS[11:0];

  always_ff @(posedge clk) begin
    first_frame_wide <= width_limit <= in_frame_ticks;
    wide_arrival     <= WINDOW_BITS'(tick[in_stream]) + WINDOW_BITS'(in_frame_ticks) - WINDOW_BITS'(width_limit);
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_width
    logic [WINDOW_BITS-1:0] margin;
    assign margin           = wide_arrival - entry_arrival[e];
    assign width_reached[e] = ~margin[WINDOW_BITS-1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_open    <= '0;
      entry_waiting <= '0;
    end else begin
      entry_open    <= (entry_open & ~frame_closing & ~disable_closing & ~discard & ~absorbed) | alloc;
      entry_waiting <= ((entry_waiting & ~taken) | frame_closing | disable_closing) & ~discard;
    end
  end

  always_ff @(posedge clk) begin
    entry_touched <= sel | alloc | (entry_touched & ~survivor);
    for (int e = 0; e < ENTRIES; e++) begin
      entry_wide[e]      <= alloc[e] ? first_frame_wide : width_reached[e];
      entry_closed[e]    <= disable_closing[e] | (entry_closed[e] & ~alloc[e]);
    end
  end

  // AGE MATRIX
  logic [PAIRS-1:0] age_pair;           // pair (i, j), j < i: entry j opened before entry i
  logic             age_clk;

  dfs_clock_gate u_age_gate (
    .clk        (clk),
    .enable     (can_open),
    .test_enable(test_enable),
    .gated_clk  (age_clk)
  );

  always_ff @(posedge age_clk)
    for (int i = 1; i < ENTRIES; i++)
      for (int j = 0; j < i; j++)
        age_pair[i * (i - 1) / 2 + j] <= alloc[i] | (age_pair[i * (i - 1) / 2 + j] & ~alloc[j]);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_older_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_older_column
      if (j < i) begin : g_below
        assign older[i][j] = age_pair[i * (i - 1) / 2 + j];
      end else if (j > i) begin : g_above
        assign older[i][j] = ~age_pair[j * (j - 1) / 2 + i];
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // FREE ENTRY
  // The choice is registered, so an entry freed in this cycle is offered from the next one on.
  function automatic logic [ENTRIES-1:0] lowest_set(input logic [ENTRIES-1:0] candidates);
    logic [ENTRIES-1:0] below;
    below[0] = 1'b0;
    for (int e = 1; e < ENTRIES; e++)
      below[e] = below[e - 1] | candidates[e - 1];
    return candidates & ~below;
  endfunction

  logic [ENTRIES-1:0] free_pool;         // free and not opened in this cycle

  assign free_pool = ~entry_open & ~entry_waiting & ~alloc;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_choice <= '0;
      any_free    <= 1'b0;
    end else begin
      free_choice <= lowest_set(free_pool);
      any_free    <= |free_pool;
    end
  end

  // PEAK AND SUMS
  // These follow the match by one cycle, off the loop. At most one entry is written per cycle,
  // so a single datapath reads that entry, and the entry it absorbs, and writes it back at the
  // next edge, in time for the entry's next decision. No bypass is needed. An absorbed entry is
  // offered for a new pulse two cycles after the match at the earliest, so it is read intact.
  logic [ENTRIES-1:0] upd_sel;           // entry that takes the update, unless it is new
  logic [ENTRIES-1:0] upd_write;         // entry that takes the update
  logic [ENTRIES-1:0] upd_absorbed;      // entry joined into it
  logic               upd_new;
  logic [LAST_BITS-1:0] upd_tick;        // tick of the frame of the decision in upd
  logic [3:0]         upd_index;
  logic [31:0]        upd_power;
  logic [4:0]         upd_exponent;
  logic [11:0]        upd_peak;
  logic [PRODUCT_BITS-1:0] upd_product;

  always_ff @(posedge clk) begin
    if (reset) begin
      upd_write    <= '0;
      upd_sel      <= '0;
      upd_absorbed <= '0;
      upd_new      <= 1'b0;
    end else begin
      upd_write    <= sel | alloc;
      upd_sel      <= sel;
      upd_absorbed <= absorbed;
      upd_new      <= can_open;
    end
  end

  assign upd_join = |upd_absorbed;

  always_ff @(posedge clk) begin
    upd_stream   <= dec_stream;
    upd_index    <= dec_index;
    upd_power    <= dec_power;
    upd_exponent <= dec_exponent;
    upd_product  <= {dec_product_high + HALF_PRODUCT'(dec_product_low[HALF_PRODUCT-1:HALF_POWER]),
                     dec_product_low[HALF_POWER-1:0]};
  end

  assign upd_tick = upd_stream ? tick[1][LAST_BITS-1:0] : tick[0][LAST_BITS-1:0];
  assign upd_peak = {upd_exponent, PEAK_MANTISSA'(upd_power >> upd_exponent)};

  // Chosen and absorbed entries
  // A new entry selects nothing and reads zero, which starts its sums, peak and highest. With no
  // join the absorbed side reads zero too.
  logic [SUM_P_LOW-1:0]              chosen_sum_p_low;
  logic [SUM_P_BITS-SUM_P_LOW-1:0]   chosen_sum_p_high;
  logic                              chosen_carry_p;
  logic [SUM_PK_LOW-1:0]             chosen_sum_pk_low;
  logic [SUM_PK_BITS-SUM_PK_LOW-1:0] chosen_sum_pk_high;
  logic                              chosen_carry_pk;
  logic [3:0]                        chosen_lowest;
  logic [3:0]                        chosen_highest;
  logic [11:0]                       chosen_peak;
  logic [SUM_P_LOW-1:0]              joined_sum_p_low;
  logic [SUM_P_BITS-SUM_P_LOW-1:0]   joined_sum_p_high;
  logic                              joined_carry_p;
  logic [SUM_PK_LOW-1:0]             joined_sum_pk_low;
  logic [SUM_PK_BITS-SUM_PK_LOW-1:0] joined_sum_pk_high;
  logic                              joined_carry_pk;
  logic [3:0]                        joined_lowest;
  logic [3:0]                        joined_highest;
  logic [11:0]                       joined_peak;

  always_comb begin
    chosen_sum_p_low   = '0;
    chosen_sum_p_high  = '0;
    chosen_carry_p     = 1'b0;
    chosen_sum_pk_low  = '0;
    chosen_sum_pk_high = '0;
    chosen_carry_pk    = 1'b0;
    chosen_lowest      = '0;
    chosen_highest     = '0;
    chosen_peak        = '0;
    joined_sum_p_low   = '0;
    joined_sum_p_high  = '0;
    joined_carry_p     = 1'b0;
    joined_sum_pk_low  = '0;
    joined_sum_pk_high = '0;
    joined_carry_pk    = 1'b0;
    joined_lowest      = '0;
    joined_highest     = '0;
    joined_peak        = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (upd_sel[e]) begin
        chosen_sum_p_low   |= entry_sum_p_low[e];
        chosen_sum_p_high  |= entry_sum_p_high[e];
        chosen_carry_p     |= entry_carry_p[e];
        chosen_sum_pk_low  |= entry_sum_pk_low[e];
        chosen_sum_pk_high |= entry_sum_pk_high[e];
        chosen_carry_pk    |= entry_carry_pk[e];
        chosen_lowest      |= entry_lowest[e];
        chosen_highest     |= entry_highest[e];
        chosen_peak        |= entry_peak[e];
      end
      if (upd_absorbed[e]) begin
        joined_sum_p_low   |= entry_sum_p_low[e];
        joined_sum_p_high  |= entry_sum_p_high[e];
        joined_carry_p     |= entry_carry_p[e];
        joined_sum_pk_low  |= entry_sum_pk_low[e];
        joined_sum_pk_high |= entry_sum_pk_high[e];
        joined_carry_pk    |= entry_carry_pk[e];
        joined_lowest      |= entry_lowest[e];
        joined_highest     |= entry_highest[e];
        joined_peak        |= entry_peak[e];
      end
    end
  end

  // Updated fields
  // The sums add in two halves. The low halves of the entry, the absorbed entry and the decision
  // go through one carry-save step. Its top carry bit goes straight into the high half, and the
  // carry out of the low adder waits in the entry's carry flop for the entry's next decision, or
  // the divider's take, so that neither half waits for the other's carry chain.
  logic [SUM_P_LOW-1:0]              save_sum_p;
  logic [SUM_P_LOW-1:0]              save_carry_p;
  logic [SUM_PK_LOW-1:0]             save_sum_pk;
  logic [SUM_PK_LOW-1:0]             save_carry_pk;
  logic [SUM_P_LOW-1:0]              next_sum_p_low;
  logic [SUM_P_BITS-SUM_P_LOW-1:0]   next_sum_p_high;
  logic                              next_carry_p;
  logic [SUM_PK_LOW-1:0]             next_sum_pk_low;
  logic [SUM_PK_BITS-SUM_PK_LOW-1:0] next_sum_pk_high;
  logic                              next_carry_pk;
  logic [3:0]                        merged_lowest;
  logic [3:0]                        merged_highest;
  logic                              joined_peak_wins;
  logic                              upd_peak_wins;
  logic [3:0]                        next_lowest;
  logic [3:0]                        next_highest;
  logic [11:0]                       next_peak;

  assign save_sum_p    = chosen_sum_p_low ^ joined_sum_p_low ^ upd_power[SUM_P_LOW-1:0];
  assign save_carry_p  = (chosen_sum_p_low & joined_sum_p_low) | (chosen_sum_p_low & upd_power[SUM_P_LOW-1:0])
                       | (joined_sum_p_low & upd_power[SUM_P_LOW-1:0]);
  assign save_sum_pk   = chosen_sum_pk_low ^ joined_sum_pk_low ^ upd_product[SUM_PK_LOW-1:0];
  assign save_carry_pk = (chosen_sum_pk_low & joined_sum_pk_low) | (chosen_sum_pk_low & upd_product[SUM_PK_LOW-1:0])
                       | (joined_sum_pk_low & upd_product[SUM_PK_LOW-1:0]);

  assign {next_carry_p, next_sum_p_low}   = {1'b0, save_sum_p} + {1'b0, save_carry_p[SUM_P_LOW-2:0], 1'b0};
  assign {next_carry_pk, next_sum_pk_low} = {1'b0, save_sum_pk} + {1'b0, save_carry_pk[SUM_PK_LOW-2:0], 1'b0};
  assign next_sum_p_high  = chosen_sum_p_high + joined_sum_p_high
                          + (SUM_P_BITS - SUM_P_LOW)'(upd_power[POWER_BITS-1:SUM_P_LOW])
                          + (SUM_P_BITS - SUM_P_LOW)'(chosen_carry_p)
                          + (SUM_P_BITS - SUM_P_LOW)'(joined_carry_p)
                          + (SUM_P_BITS - SUM_P_LOW)'(save_carry_p[SUM_P_LOW-1]);
  assign next_sum_pk_high = chosen_sum_pk_high + joined_sum_pk_high
                          + (SUM_PK_BITS - SUM_PK_LOW)'(upd_product[PRODUCT_BITS-1:SUM_PK_LOW])
                          + (SUM_PK_BITS - SUM_PK_LOW)'(chosen_carry_pk)
                          + (SUM_PK_BITS - SUM_PK_LOW)'(joined_carry_pk)
                          + (SUM_PK_BITS - SUM_PK_LOW)'(save_carry_pk[SUM_PK_LOW-1]);

  assign merged_lowest  = (upd_join && joined_lowest < chosen_lowest) ? joined_lowest : chosen_lowest;
  assign merged_highest = (joined_highest > chosen_highest) ? joined_highest : chosen_highest;
  assign next_lowest    = (upd_new || upd_index < merged_lowest) ? upd_index : merged_lowest;
  assign next_highest   = (upd_index > merged_highest) ? upd_index : merged_highest;

  // The three peak compares run side by side.
  assign joined_peak_wins = joined_peak > chosen_peak;
  assign upd_peak_wins    = joined_peak_wins ? upd_peak > joined_peak : upd_peak > chosen_peak;
  assign next_peak        = upd_peak_wins ? upd_peak : joined_peak_wins ? joined_peak : chosen_peak;

  // ENTRY STORAGE
  // Fields other than the mask are held inverted. The library's flip-flops have only a QN output,
  // so the multiplexers and compares that read all 16 entries then need no inverter per bit.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                              open_clk;
    logic                              slot_clk;
    logic                              shape_clk;
    logic                              sums_clk;
    logic [7:0]                        slot_n;
    logic                              stream_n;
    logic [WINDOW_BITS-1:0]            arrival_n;
    logic [15:0]                       mask;
    logic [LAST_BITS-1:0]              last_n;
    logic [3:0]                        lowest_n;
    logic [3:0]                        highest_n;
    logic [11:0]                       peak_n;
    logic [SUM_P_LOW-1:0]              sum_p_low_n;
    logic [SUM_P_BITS-SUM_P_LOW-1:0]   sum_p_high_n;
    logic [SUM_PK_LOW-1:0]             sum_pk_low_n;
    logic [SUM_PK_BITS-SUM_PK_LOW-1:0] sum_pk_high_n;
    logic                              carry_p_n;
    logic                              carry_pk_n;

    dfs_clock_gate u_open_gate (
      .clk        (clk),
      .enable     (alloc[e]),
      .test_enable(test_enable),
      .gated_clk  (open_clk)
    );

    always_ff @(posedge open_clk) begin
      stream_n  <= ~dec_stream;
      arrival_n <= ~decision_tick;
    end

    dfs_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (alloc[e] | slot_shift[e]),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk)
      slot_n <= alloc[e] ? ~open_slot : slot_n + 8'd1;

    dfs_clock_gate u_shape_gate (
      .clk        (clk),
      .enable     (alloc[e] | sel[e]),
      .test_enable(test_enable),
      .gated_clk  (shape_clk)
    );

    always_ff @(posedge shape_clk)
      mask <= shape_mask;

    dfs_clock_gate u_sums_gate (
      .clk        (clk),
      .enable     (upd_write[e]),
      .test_enable(test_enable),
      .gated_clk  (sums_clk)
    );

    always_ff @(posedge sums_clk) begin
      sum_p_low_n   <= ~next_sum_p_low;
      sum_p_high_n  <= ~next_sum_p_high;
      carry_p_n     <= ~next_carry_p;
      sum_pk_low_n  <= ~next_sum_pk_low;
      sum_pk_high_n <= ~next_sum_pk_high;
      carry_pk_n    <= ~next_carry_pk;
      lowest_n      <= ~next_lowest;
      highest_n     <= ~next_highest;
      peak_n        <= ~next_peak;
      last_n        <= ~upd_tick;
    end

    assign entry_slot[e]        = ~slot_n;
    assign entry_stream[e]      = ~stream_n;
    assign entry_arrival[e]     = ~arrival_n;
    assign entry_mask[e]        = mask;
    assign entry_last[e]        = ~last_n;
    assign entry_lowest[e]      = ~lowest_n;
    assign entry_highest[e]     = ~highest_n;
    assign entry_peak[e]        = ~peak_n;
    assign entry_sum_p_low[e]   = ~sum_p_low_n;
    assign entry_sum_p_high[e]  = ~sum_p_high_n;
    assign entry_carry_p[e]     = ~carry_p_n;
    assign entry_sum_pk_low[e]  = ~sum_pk_low_n;
    assign entry_sum_pk_high[e] = ~sum_pk_high_n;
    assign entry_carry_pk[e]    = ~carry_pk_n;
  end

  // READY POINTERS
  // Every slot below the record count is written, or held by an entry, the divider or a finished
  // record. The slots within eight of the write pointer are checked in one cycle, and the pointer
  // passes the free run of them in the next.
  logic [1:0][8:0]    write_pointer;
  logic [1:0][3:0]    pointer_step;
  logic [ENTRIES-1:0] holding;
  logic               div_holding;
  logic               div_live;         // the divided entry's run has not restarted
  logic               div_stream;
  logic [7:0]         div_slot;
  logic [1:0]         finished_valid;
  logic [1:0][7:0]    finished_slot;

  assign holding = entry_open | entry_waiting;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_slot_shift
    assign slot_shift[e] = upd_join & holding[e] & (entry_stream[e] == upd_stream) & |(older[e] & upd_absorbed);
  end

  function automatic logic [7:0] near_slot(input logic [7:0] slot, input logic [7:0] pointer);
    logic [7:0] distance;
    distance = slot - pointer;
    return (distance < 8'd8) ? 8'd1 << distance[2:0] : 8'd0;
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_pointer
    logic [7:0] held;                   // slots 0 to 7 above the write pointer that are held
    logic [3:0] free_run;
    logic [8:0] unwritten;

    always_comb begin
      held = '0;
      for (int e = 0; e < ENTRIES; e++)
        if (holding[e] && entry_stream[e] == 1'(s))
          held |= near_slot(entry_slot[e], write_pointer[s][7:0]);
      if (div_holding && div_stream == 1'(s))
        held |= near_slot(div_slot, write_pointer[s][7:0]);
      if (finished_valid[s])
        held |= near_slot(finished_slot[s], write_pointer[s][7:0]);
      free_run = 4'd8;
      for (int k = 7; k >= 0; k--)
        if (held[k]) free_run = 4'(k);
    end

    assign unwritten = committed[s] - write_pointer[s];

    always_ff @(posedge clk) begin
      if (reset || restart_stream[s]) begin
        write_pointer[s] <= '0;
        pointer_step[s]  <= '0;
      end else begin
        write_pointer[s] <= write_pointer[s] + 9'(pointer_step[s]);
        if (pointer_step[s] != '0)        pointer_step[s] <= '0;
        else if (unwritten < 9'(free_run)) pointer_step[s] <= unwritten[3:0];
        else                               pointer_step[s] <= free_run;
      end
    end
  end

  assign ready_pointer0 = write_pointer[0];
  assign ready_pointer1 = write_pointer[1];

  // CENTROID DIVIDER
  logic                     div_take;          // take_onehot names the entry loaded in this cycle
  logic [ENTRIES-1:0]       take_onehot;
  logic                     take_valid;
  logic                     div_busy;
  logic                     div_phase;
  logic [2:0]               div_step;
  logic                     div_finish;        // the record is complete in this cycle
  logic                     div_idle;
  logic [SUM_P_LOW-1:0]     take_sum_p_low;
  logic [SUM_P_BITS-SUM_P_LOW-1:0]     take_sum_p_high;
  logic                     take_carry_p;
  logic [SUM_PK_LOW-1:0]    take_sum_pk_low;
  logic [SUM_PK_BITS-SUM_PK_LOW-1:0]   take_sum_pk_high;
  logic                     take_carry_pk;
  logic [SUM_P_BITS-1:0]    take_sum_p;
  logic [SUM_PK_BITS-1:0]   take_sum_pk;
  logic                     take_zero;
  logic [WINDOW_BITS-1:0]   take_arrival;
  logic [ARRIVAL_BITS-1:0]  take_tick;
  logic                     take_wrapped;
  logic [ARRIVAL_BITS-1:0]  take_full_arrival;
  logic [LAST_BITS-1:0]     take_last;
  logic [3:0]               take_lowest;
  logic [3:0]               take_highest;
  logic [11:0]              take_peak;
  logic [7:0]               take_slot;
  logic                     take_shift;
  logic                     take_stream;
  logic                     take_touched;
  logic                     take_closed;
  logic [ENTRIES-1:0]       take_ahead;
  logic [ENTRIES-1:0]       div_ahead;         // open entries of its stream older than the divided one
  logic                     div_shift;
  logic [1:0]               finished_go;       // finished record written in this cycle

  // Take order
  // Closed entries are taken oldest first, of the streams whose finished record is empty or leaves
  // in this cycle. The divider then always has room for its record, and neither stream holds back
  // the other's. The divider and the finished records keep the older open
  // entries of their stream as a mask, clear each one that closes and move the record down one
  // slot for each one joined.
  logic [ENTRIES-1:0][ENTRIES-1:0] open_ahead;   // open_ahead[e][j]: entry j, of e's stream, older and open
  logic [ENTRIES-1:0]              takeable;
  logic [1:0]                      stream_takes;
  logic [ENTRIES-1:0]              eligible_take;

  assign stream_takes = ~finished_valid | finished_go;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_take_order
    assign eligible_take[e] = entry_waiting[e] & stream_takes[entry_stream[e]];
    assign open_ahead[e] = older[e] & entry_open & ~(entry_stream ^ {ENTRIES{entry_stream[e]}});
    assign takeable[e]   = eligible_take[e] & ~|(older[e] & eligible_take);
  end

  assign div_idle    = ~div_take & ~div_busy & ~div_finish;
  assign take_valid  = div_take & |(take_onehot & entry_waiting);
  assign taken       = take_valid ? take_onehot : '0;
  assign div_holding = (div_busy | div_finish) & div_live;

  always_ff @(posedge clk) begin
    if (reset) begin
      div_take   <= 1'b0;
      div_busy   <= 1'b0;
      div_phase  <= 1'b0;
      div_step   <= '0;
      div_finish <= 1'b0;
    end else begin
      div_take   <= div_idle & |takeable;
      div_finish <= div_busy & div_phase & (div_step == LAST_DIVIDE_STEP);
      if (take_valid) begin
        div_busy  <= 1'b1;
        div_phase <= 1'b0;
        div_step  <= '0;
      end else if (div_busy) begin
        div_phase <= ~div_phase;
        if (div_phase) begin
          div_step <= div_step + 3'd1;
          if (div_step == LAST_DIVIDE_STEP) div_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk)
    take_onehot <= lowest_set(takeable);

  always_comb begin
    take_sum_p_low   = '0;
    take_sum_p_high  = '0;
    take_carry_p     = 1'b0;
    take_sum_pk_low  = '0;
    take_sum_pk_high = '0;
    take_carry_pk    = 1'b0;
    take_arrival   = '0;
    take_last      = '0;
    take_lowest    = '0;
    take_highest   = '0;
    take_peak      = '0;
    take_slot      = '0;
    take_shift     = 1'b0;
    take_stream    = 1'b0;
    take_touched   = 1'b0;
    take_closed    = 1'b0;
    take_ahead     = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (take_onehot[e]) begin
        take_sum_p_low   |= entry_sum_p_low[e];
        take_sum_p_high  |= entry_sum_p_high[e];
        take_carry_p     |= entry_carry_p[e];
        take_sum_pk_low  |= entry_sum_pk_low[e];
        take_sum_pk_high |= entry_sum_pk_high[e];
        take_carry_pk    |= entry_carry_pk[e];
        take_arrival   |= entry_arrival[e];
        take_last      |= entry_last[e];
        take_lowest    |= entry_lowest[e];
        take_highest   |= entry_highest[e];
        take_peak      |= entry_peak[e];
        take_slot      |= entry_slot[e];
        take_shift     |= slot_shift[e];
        take_stream    |= entry_stream[e];
        take_touched   |= entry_touched[e];
        take_closed    |= entry_closed[e];
        take_ahead     |= open_ahead[e];
      end
    end
  end

  // Slot of the divided entry
  assign div_shift = |(div_ahead & upd_absorbed);

  always_ff @(posedge clk) begin
    if (take_valid) begin
      div_slot  <= take_slot - 8'(take_shift);
      div_ahead <= take_ahead;
    end else begin
      div_slot  <= div_slot - 8'(div_shift);
      div_ahead <= div_ahead & entry_open;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      div_live <= 1'b0;
    end else begin
      if (take_valid)                      div_live <= ~restart_stream[take_stream];
      else if (restart_stream[div_stream]) div_live <= 1'b0;
    end
  end

  assign take_sum_p  = {take_sum_p_high + (SUM_P_BITS - SUM_P_LOW)'(take_carry_p), take_sum_p_low};
  assign take_sum_pk = {take_sum_pk_high + (SUM_PK_BITS - SUM_PK_LOW)'(take_carry_pk), take_sum_pk_low};
  assign take_zero   = take_peak == '0;   // sum_p is zero exactly when every power was

  // Entries keep the low 13 bits of the arrival. An open pulse spans at most 4094 ticks, and a
  // closed entry then waits behind at most 16 records of 18 cycles for the divider, so the stream's
  // tick at the take is less than 8192 ticks past the arrival. The upper bits are the tick's, less
  // one where the low bits wrapped.
  assign take_tick         = take_stream ? tick[1][ARRIVAL_BITS-1:0] : tick[0][ARRIVAL_BITS-1:0];
  assign take_wrapped      = take_arrival > take_tick[WINDOW_BITS-1:0];
  assign take_full_arrival = {take_tick[ARRIVAL_BITS-1:WINDOW_BITS] - (ARRIVAL_BITS - WINDOW_BITS)'(take_wrapped),
                              take_arrival};

  // Record fields of the entry being divided
  // A closed entry keeps its touched flag. After a close at a frame end it is set exactly when
  // the entry reached MAX_WIDTH.
  logic                      load_clk;
  logic [SUM_P_BITS-1:0]     div_divisor;
  logic                      div_zero;
  logic [ARRIVAL_BITS-1:0]   div_arrival;
  logic [LAST_BITS-1:0]      div_last;
  logic [3:0]                div_lowest;
  logic [3:0]                div_highest;
  logic [11:0]               div_peak;
  logic                      div_truncated;
  logic                      div_closed;

  dfs_clock_gate u_load_gate (
    .clk        (clk),
    .enable     (take_valid),
    .test_enable(test_enable),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    div_divisor   <= take_sum_p;
    div_zero      <= take_zero;
    div_arrival   <= take_full_arrival;
    div_last      <= take_last;
    div_lowest    <= take_lowest;
    div_highest   <= take_highest;
    div_peak      <= take_peak;
    div_stream    <= take_stream;
    div_truncated <= take_touched & ~take_closed;
    div_closed    <= take_closed;
  end

  // Long division, one quotient bit every two cycles
  // The dividend 16 * sum_pk shifts in one bit a step. The trial subtraction is split at
  // TRIAL_LOW: the low half and its borrow are registered in the first cycle, and the high
  // half gives the sign in the second.
  logic                      step_clk;
  logic                      low_clk;
  logic [REMAINDER_BITS-1:0] div_remainder;
  logic [CENTRE_FRACTION-1:0] div_dividend;    // dividend bits still to shift in
  logic [QUOTIENT_BITS-1:0]  div_quotient;
  logic [TRIAL_LOW-1:0]      div_low;
  logic                      div_borrow;
  logic [REMAINDER_BITS:0]   trial;
  logic [TRIAL_LOW:0]        trial_low;
  logic [TRIAL_HIGH:0]       trial_high;
  logic                      trial_fits;

  assign trial      = {div_remainder, div_dividend[CENTRE_FRACTION-1]};
  assign trial_low  = {1'b0, trial[TRIAL_LOW-1:0]} - {1'b0, div_divisor[TRIAL_LOW-1:0]};
  assign trial_high = {1'b0, trial[REMAINDER_BITS:TRIAL_LOW]}
                    - {2'b0, div_divisor[SUM_P_BITS-1:TRIAL_LOW]}
                    - (TRIAL_HIGH + 1)'(div_borrow);
  assign trial_fits = ~trial_high[TRIAL_HIGH];

  dfs_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (div_busy & ~div_phase),
    .test_enable(test_enable),
    .gated_clk  (low_clk)
  );

  always_ff @(posedge low_clk) begin
    div_low    <= trial_low[TRIAL_LOW-1:0];
    div_borrow <= trial_low[TRIAL_LOW];
  end

  // The quotient also shifts at the take. All eight of its bits are replaced before the record.
  dfs_clock_gate u_step_gate (
    .clk        (clk),
    .enable     (take_valid | (div_busy & div_phase)),
    .test_enable(test_enable),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (take_valid) begin
      div_remainder <= take_sum_pk[SUM_PK_BITS-1:CENTRE_FRACTION];
      div_dividend  <= take_sum_pk[CENTRE_FRACTION-1:0];
    end else begin
      div_remainder <= trial_fits ? {trial_high[TRIAL_HIGH-2:0], div_low} : trial[REMAINDER_BITS-1:0];
      div_dividend  <= {div_dividend[CENTRE_FRACTION-2:0], 1'b0};
    end
    div_quotient <= {div_quotient[QUOTIENT_BITS-2:0], trial_fits};
  end

  // FINISHED RECORDS
  // Each stream has room for one finished record, which leaves for its slot in the next cycle. A
  // record of a run that has restarted is dropped.
  logic [LAST_BITS-1:0] width_span;
  logic [12:0] width_ticks;
  logic [11:0] record_width;
  logic [7:0]  record_centre;
  logic [3:0]  record_span;
  logic [62:0] record_word;
  logic [1:0]  finished_load;
  logic [1:0]  joining;
  logic [1:0]  joined_before;          // a join of the stream one cycle ago
  logic [1:0][62:0] finished_word;

  assign width_span    = div_last - div_arrival[LAST_BITS-1:0];
  assign width_ticks   = 13'(width_span) + (div_stream ? 13'(RX1_TICKS) : 13'(RX0_TICKS));
  assign record_width  = width_ticks[12] ? WIDTH_LIMIT : width_ticks[11:0];
  assign record_centre = div_zero ? {div_lowest, CENTRE_FRACTION'(0)} : div_quotient;
  assign record_span   = div_highest - div_lowest;
  assign record_word   = {div_closed, div_truncated, div_stream, record_span, record_centre, div_peak,
                          record_width, div_arrival};

  // A record waits out a join of its stream in this cycle or the one before, since the slot map
  // looks up the freed row and then turns in the two cycles in which the record would be written.
  assign joining[0] = upd_join & ~upd_stream;
  assign joining[1] = upd_join & upd_stream;

  always_ff @(posedge clk) begin
    if (reset) joined_before <= '0;
    else       joined_before <= joining;
  end

  assign finished_go[0] = finished_valid[0] & ~joining[0] & ~joined_before[0] & ~restart_stream[0];
  assign finished_go[1] = finished_valid[1] & ~joining[1] & ~joined_before[1] & ~restart_stream[1]
                        & ~finished_go[0];

  for (genvar s = 0; s < 2; s++) begin : g_finished
    logic               word_clk;
    logic               state_clk;
    logic [62:0]        word_n;
    logic [7:0]         slot_n;
    logic [ENTRIES-1:0] ahead;

    assign finished_load[s] = div_finish & div_live & (div_stream == 1'(s)) & ~restart_stream[s];

    dfs_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (finished_load[s]),
      .test_enable(test_enable),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk)
      word_n <= ~record_word;

    dfs_clock_gate u_state_gate (
      .clk        (clk),
      .enable     (finished_load[s] | |ahead),
      .test_enable(test_enable),
      .gated_clk  (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (finished_load[s]) begin
        slot_n <= ~(div_slot - 8'(div_shift));
        ahead  <= div_ahead & entry_open;
      end else begin
        slot_n <= slot_n + 8'(|(ahead & upd_absorbed));
        ahead  <= ahead & entry_open;
      end
    end

    assign finished_word[s] = ~word_n;
    assign finished_slot[s] = ~slot_n;
  end

  always_ff @(posedge clk) begin
    if (reset) finished_valid <= '0;
    else       finished_valid <= (finished_valid & ~finished_go & ~restart_stream) | finished_load;
  end

  // RECORD WRITE
  logic        write_go;
  logic        write_stream;
  logic [7:0]  write_slot;
  logic [62:0] write_word;
  logic        record_clk;
  logic        record_stream_n;         // held inverted, so the ports come straight from QN
  logic [7:0]  record_slot_n;
  logic [63:0] record_data_n;

  assign write_go     = |finished_go;
  assign write_stream = finished_go[1];
  assign write_slot   = finished_go[1] ? finished_slot[1] : finished_slot[0];
  assign write_word   = finished_go[1] ? finished_word[1] : finished_word[0];

  dfs_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (write_go),
    .test_enable(test_enable),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_stream_n <= ~write_stream;
    record_slot_n   <= ~write_slot;
    record_data_n   <= ~{1'b0, write_word};
  end

  assign record_write_stream = ~record_stream_n;
  assign record_write_slot   = ~record_slot_n;
  assign record_write_data   = ~record_data_n;

  always_ff @(posedge clk) begin
    if (reset) record_write_valid <= 1'b0;
    else       record_write_valid <= write_go;
  end

  // JOINS
  // A record is written before its slot is final, so a later join of an older entry leaves a gap
  // below it. The matcher's slot map then gives each slot above the gap the row of the slot above,
  // up to the highest slot in use, which takes the freed row. No record moves.
  logic [7:0] join_slot;                // slot of the entry joined one cycle ago
  logic [7:0] join_top;

  always_comb begin
    join_slot = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (upd_absorbed[e]) join_slot |= entry_slot[e];
  end

  assign join_top = (upd_stream ? committed[1][7:0] : committed[0][7:0]) - 8'd1;

  always_ff @(posedge clk) begin
    if (reset) record_join_valid <= 1'b0;
    else       record_join_valid <= |(joining & ~restart_stream);
  end

  always_ff @(posedge clk) begin
    record_join_stream <= upd_stream;
    record_join_slot   <= join_slot;
    record_join_top    <= join_top;
  end

endmodule
