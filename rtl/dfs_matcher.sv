// Matches pulse records against the radar templates and queues events.
module dfs_matcher (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             record_write_valid,
  input  logic             record_write_stream,
  input  logic [7:0]       record_write_slot,
  input  logic [63:0]      record_write_data,
  input  logic             record_join_valid,
  input  logic             record_join_stream,
  input  logic [7:0]       record_join_slot,
  input  logic [7:0]       record_join_top,
  input  logic [8:0]       ready_pointer0,
  input  logic [8:0]       ready_pointer1,
  input  logic [1:0]       stream_restart,
  input  logic [31:0]      tick0,
  input  logic [31:0]      tick1,
  output logic [8:0]       read_pointer0,
  output logic [8:0]       read_pointer1,
  input  logic [7:0]       tpl_enable,
  input  logic [7:0][11:0] tpl_width_min,
  input  logic [7:0][11:0] tpl_width_max,
  input  logic [7:0][19:0] tpl_pri_min,
  input  logic [7:0][19:0] tpl_pri_max,
  input  logic [7:0][7:0]  tpl_count,
  input  logic [7:0][4:0]  tpl_span_min,
  input  logic [7:0][4:0]  tpl_span_max,
  input  logic [7:0]       tpl_commit_pending,
  output logic             tpl_apply,
  output logic [7:0]       tpl_apply_mask,
  input  logic             record_read_request,
  input  logic             record_read_stream,
  input  logic [7:0]       record_read_slot,
  output logic             record_read_ack,
  output logic [63:0]      record_read_data,
  output logic             evt_valid,
  input  logic             evt_ready,
  output logic [63:0]      evt_data,
  output logic             event_drop,
  output logic             event_pending
);

  localparam int STREAMS     = 2;
  localparam int TEMPLATES   = 8;
  localparam int TRACKERS    = STREAMS * TEMPLATES;
  localparam int EVENT_DEPTH = 8;
  localparam int PRI_BITS    = 20;
  localparam logic [31:0] STALE_AGE = 32'h4000_0000;  // 2^30 ticks

  localparam logic [2:0] LAST_TEMPLATE = 3'(TEMPLATES - 1);
  localparam logic [3:0] EVENTS_FULL   = 4'(EVENT_DEPTH);

  typedef enum logic [3:0] {
    IDLE,
    APPLY_FIRST,
    APPLY_SECOND,
    SETTLE,
    FETCH,
    LAND,
    EXTEND,
    MATCH,
    DRAIN,
    DONE
  } sequence_state_t;

  // SEQUENCER
  sequence_state_t    state;
  logic [1:0][8:0]    read_pointer;
  logic [1:0]         ready;               // unmatched records, registered
  logic               last_stream;         // stream of the record matched last
  logic               pick_stream;
  logic [1:0]         ram_write;
  logic [1:0]         joined;              // the slot map of the stream takes a join
  logic [1:0]         readback_lookup;     // a readback of the stream has the lookup in this cycle
  logic               pick_blocked;
  logic               start_apply;
  logic               issue;
  logic               rec_stream;
  logic               record_busy;
  logic               kill;                // the stream of the record in hand restarts
  logic [2:0]         template_index;
  logic               p3_valid;
  logic               p3_last;
  logic               finish_record;

  assign pick_stream   = (ready[0] & ready[1]) ? ~last_stream : ready[1];
  assign ram_write     = {record_write_valid & record_write_stream, record_write_valid & ~record_write_stream};
  assign joined        = {record_join_valid & record_join_stream, record_join_valid & ~record_join_stream};
  assign pick_blocked  = ram_write[pick_stream] | joined[pick_stream] | readback_lookup[pick_stream]
                       | stream_restart[pick_stream];
  assign start_apply   = (state == IDLE) & |tpl_commit_pending;
  assign issue         = (state == IDLE) & ~|tpl_commit_pending & |ready & ~pick_blocked;
  assign record_busy   = (state == FETCH) | (state == LAND) | (state == EXTEND) | (state == MATCH) | (state == DRAIN);
  assign kill          = stream_restart[rec_stream] & record_busy;
  assign finish_record = (state == DRAIN) & p3_valid & p3_last & ~kill;

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      template_index <= '0;
      tpl_apply      <= 1'b0;
    end else if (kill) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_apply) begin
            state     <= APPLY_FIRST;
            tpl_apply <= 1'b1;
          end else if (issue) begin
            state <= FETCH;
          end
        end
        APPLY_FIRST:  state <= APPLY_SECOND;
        APPLY_SECOND: begin
          state     <= SETTLE;
          tpl_apply <= 1'b0;
        end
        FETCH:        state <= LAND;
        LAND:         state <= EXTEND;
        EXTEND: begin
          state          <= MATCH;
          template_index <= '0;
        end
        MATCH: begin
          template_index <= template_index + 3'd1;
          if (template_index == LAST_TEMPLATE) state <= DRAIN;
        end
        DRAIN:        if (finish_record) state <= DONE;
        SETTLE:       state <= IDLE;
        DONE:         state <= IDLE;
        default:      state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset)            tpl_apply_mask <= '0;
    else if (start_apply) tpl_apply_mask <= tpl_commit_pending;
  end

  always_ff @(posedge clk)
    if (issue) rec_stream <= pick_stream;

  // A pointer that has just moved is compared again before the next record is picked.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      ready        <= '0;
      last_stream  <= 1'b1;
    end else begin
      ready[0] <= (read_pointer[0] != ready_pointer0) & ~stream_restart[0];
      ready[1] <= (read_pointer[1] != ready_pointer1) & ~stream_restart[1];
      if (issue) last_stream <= pick_stream;
      for (int s = 0; s < STREAMS; s++) begin
        if (stream_restart[s])
          read_pointer[s] <= '0;
        else if (finish_record && rec_stream == 1'(s))
          read_pointer[s] <= read_pointer[s] + 9'd1;
      end
    end
  end

  assign read_pointer0 = read_pointer[0];
  assign read_pointer1 = read_pointer[1];

  // RECORD MEMORIES
  // Port priority: merger write, the matcher's read, the readback. A join looks up the freed row in
  // the stream's slot map in the cycle after it, and nothing else uses that stream's port then. The
  // merger writes no record in the two cycles after a join of its stream, while the map turns.
  // The slot to look up comes from registers alone, so that neither the matcher's issue decision
  // nor the readback's request reaches the macro's address through the lookup. A waiting readback
  // of a stream that the matcher cannot read in this cycle books the next cycle's lookup, and the
  // matcher leaves that stream alone while the booking stands.
  typedef enum logic [1:0] {
    READBACK_IDLE,
    READBACK_LAND,
    READBACK_ACK
  } readback_state_t;

  readback_state_t  readback_state;
  logic             readback_stream;
  logic             readback_issue;
  logic [1:0]       readback_wants;
  logic [1:0]       match_read;
  logic [1:0]       ram_enable;
  logic [1:0][7:0]  ram_slot;
  logic [1:0][7:0]  ram_row;
  logic [1:0][63:0] ram_data;

  assign match_read     = issue ? {pick_stream, ~pick_stream} : 2'b00;
  assign readback_wants = ((readback_state == READBACK_IDLE) & record_read_request)
                        ? {record_read_stream, ~record_read_stream} & ~(ready & {2{state == IDLE}})
                        : 2'b00;
  assign readback_issue = readback_lookup[record_read_stream] & ~ram_write[record_read_stream]
                        & ~joined[record_read_stream];

  always_ff @(posedge clk) begin
    if (reset) readback_lookup <= '0;
    else       readback_lookup <= (readback_lookup | readback_wants) & ~{2{readback_issue}};
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_records
    logic readback_read;

    assign readback_read = readback_issue & (record_read_stream == 1'(s));
    assign ram_enable[s] = ram_write[s] | match_read[s] | readback_read;
    assign ram_slot[s]   = ram_write[s]       ? record_write_slot
                         : readback_lookup[s] ? record_read_slot
                         :                      read_pointer[s][7:0];

    dfs_slot_map u_slot_map (
      .clk        (clk),
      .reset      (reset),
      .test_enable(test_enable),
      .join_valid (joined[s]),
      .join_slot  (record_join_slot),
      .join_top   (record_join_top),
      .slot       (ram_slot[s]),
      .row        (ram_row[s])
    );

    // A record read lands in the wrapper's output two cycles after the read.
    dfs_record_ram u_records (
      .clk         (clk),
      .enable      (ram_enable[s]),
      .write_enable(ram_write[s]),
      .address     (ram_row[s]),
      .write_data  (record_write_data),
      .read_data   (ram_data[s])
    );
  end

  // RECORD READBACK
  always_ff @(posedge clk) begin
    if (reset) begin
      readback_state  <= READBACK_IDLE;
      record_read_ack <= 1'b0;
    end else begin
      case (readback_state)
        READBACK_IDLE: if (readback_issue) readback_state <= READBACK_LAND;
        READBACK_LAND: readback_state <= READBACK_ACK;
        default:       readback_state <= READBACK_IDLE;
      endcase
      record_read_ack <= readback_state == READBACK_LAND;
    end
  end

  always_ff @(posedge clk)
    if (readback_issue) readback_stream <= record_read_stream;

  // The wrapper holds the word until the next read of that memory lands, which is after the ack.
  assign record_read_data = ram_data[readback_stream];

  // RECORD IN HAND
  logic        capture_clk;
  logic        extend_clk;
  logic [23:0] rec_arrival;
  logic [11:0] rec_width;
  logic [7:0]  rec_centre;
  logic [3:0]  rec_span;
  logic [31:0] rec_tick;
  logic [4:0]  rec_span_scaled;       // 10 MHz units
  logic [31:0] arrival32;

  dfs_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (state == LAND),
    .test_enable(test_enable),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rec_arrival <= rec_stream ? ram_data[1][23:0]  : ram_data[0][23:0];
    rec_width   <= rec_stream ? ram_data[1][35:24] : ram_data[0][35:24];
    rec_centre  <= rec_stream ? ram_data[1][55:48] : ram_data[0][55:48];
    rec_span    <= rec_stream ? ram_data[1][59:56] : ram_data[0][59:56];
    rec_tick    <= rec_stream ? tick1 : tick0;
  end

  // Latest value not after the tick whose low 24 bits are the arrival
  dfs_clock_gate u_extend_gate (
    .clk        (clk),
    .enable     (state == EXTEND),
    .test_enable(test_enable),
    .gated_clk  (extend_clk)
  );

  always_ff @(posedge extend_clk)
    arrival32 <= {rec_tick[31:24] - 8'(rec_arrival > rec_tick[23:0]), rec_arrival};

  assign rec_span_scaled = rec_stream ? {rec_span, 1'b0} : {1'b0, rec_span};

  // TRACKERS
  logic [TRACKERS-1:0]       tracker_valid;
  logic [TRACKERS-1:0][31:0] tracker_last;
  logic [TRACKERS-1:0][7:0]  tracker_count;
  logic [TRACKERS-1:0]       tracker_write;
  logic [TRACKERS-1:0]       tracker_clear;
  logic [TRACKERS-1:0]       sweep_clear;
  logic [TRACKERS-1:0]       apply_clear;
  logic [TRACKERS-1:0]       restart_clear;
  logic [7:0]                next_count;
  logic                      update;
  logic                      fire;
  logic [2:0]                p3_template;

  assign apply_clear   = start_apply ? {tpl_commit_pending, tpl_commit_pending} : '0;
  assign restart_clear = {{TEMPLATES{stream_restart[1]}}, {TEMPLATES{stream_restart[0]}}};
  assign tracker_clear = apply_clear | restart_clear | sweep_clear;

  always_ff @(posedge clk) begin
    if (reset) tracker_valid <= '0;
    else       tracker_valid <= (tracker_valid | tracker_write) & ~tracker_clear;
  end

  for (genvar t = 0; t < TRACKERS; t++) begin : g_tracker
    logic        tracker_clk;
    logic [31:0] last;
    logic [7:0]  count;

    dfs_clock_gate u_tracker_gate (
      .clk        (clk),
      .enable     (tracker_write[t]),
      .test_enable(test_enable),
      .gated_clk  (tracker_clk)
    );

    always_ff @(posedge tracker_clk) begin
      last  <= arrival32;
      count <= fire ? 8'd0 : next_count;
    end

    assign tracker_last[t]  = last;
    assign tracker_count[t] = count;
  end

  // TEMPLATE PIPELINE
  // One template a cycle: select, distance, PRI compares, tracker update.
  logic                p1_valid;
  logic                p1_last;
  logic [2:0]          p1_template;
  logic                p1_fit;
  logic                p1_tracker_valid;
  logic [31:0]         p1_tracker_last;
  logic [7:0]          p1_tracker_count;
  logic                p2_valid;
  logic                p2_last;
  logic [2:0]          p2_template;
  logic                p2_fit;
  logic                p2_tracker_valid;
  logic [7:0]          p2_tracker_count;
  logic [31:0]         p2_distance;
  logic                p3_fit;
  logic                p3_tracker_valid;
  logic [7:0]          p3_tracker_count;
  logic                p3_below;           // distance < PRI_MIN
  logic                p3_above;           // distance > PRI_MAX
  logic [3:0]          select_index;
  logic                select_fit;
  logic                p2_distance_high;
  logic                stage_clk;

  assign select_index = {rec_stream, template_index};
  assign select_fit   = tpl_enable[template_index]
                      & (rec_width >= tpl_width_min[template_index])
                      & (rec_width <= tpl_width_max[template_index])
                      & (rec_span_scaled >= tpl_span_min[template_index])
                      & (rec_span_scaled <= tpl_span_max[template_index]);

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= (state == MATCH) & ~kill;
      p2_valid <= p1_valid & ~kill;
      p3_valid <= p2_valid & ~kill;
    end
  end

  dfs_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (state == MATCH | p1_valid | p2_valid),
    .test_enable(test_enable),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    p1_last          <= template_index == LAST_TEMPLATE;
    p1_template      <= template_index;
    p1_fit           <= select_fit;
    p1_tracker_valid <= tracker_valid[select_index];
    p1_tracker_last  <= tracker_last[select_index];
    p1_tracker_count <= tracker_count[select_index];

    p2_last          <= p1_last;
    p2_template      <= p1_template;
    p2_fit           <= p1_fit;
    p2_tracker_valid <= p1_tracker_valid;
    p2_tracker_count <= p1_tracker_count;
    p2_distance      <= arrival32 - p1_tracker_last;

    p3_last          <= p2_last;
    p3_template      <= p2_template;
    p3_fit           <= p2_fit;
    p3_tracker_valid <= p2_tracker_valid;
    p3_tracker_count <= p2_tracker_count;
    p3_below         <= ~p2_distance_high & (p2_distance[PRI_BITS-1:0] < tpl_pri_min[p2_template]);
    p3_above         <= p2_distance_high | (p2_distance[PRI_BITS-1:0] > tpl_pri_max[p2_template]);
  end

  assign p2_distance_high = |p2_distance[31:PRI_BITS];

  // A duplicate or interleaved pulse (distance below PRI_MIN) leaves the tracker as it is.
  assign update     = p3_valid & ~kill & p3_fit & (~p3_tracker_valid | ~p3_below);
  assign next_count = (~p3_tracker_valid | p3_above) ? 8'd1 : p3_tracker_count + 8'd1;
  assign fire       = update & (next_count == tpl_count[p3_template]);

  always_comb begin
    tracker_write = '0;
    tracker_write[{rec_stream, p3_template}] = update;
  end

  // TRACKER SWEEP
  // Runs only between records, so a cleared tracker has no update in flight.
  logic [3:0]  sweep_index;
  logic        sweep1_valid;
  logic [3:0]  sweep1_index;
  logic [31:0] sweep1_last;
  logic [31:0] sweep1_tick;
  logic        sweep2_valid;
  logic [3:0]  sweep2_index;
  logic        sweep2_stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_index  <= '0;
      sweep1_valid <= 1'b0;
      sweep2_valid <= 1'b0;
    end else begin
      if (state == IDLE) sweep_index <= sweep_index + 4'd1;
      sweep1_valid <= state == IDLE;
      sweep2_valid <= sweep1_valid;
    end
  end

  always_ff @(posedge clk) begin
    sweep1_index <= sweep_index;
    sweep1_last  <= tracker_last[sweep_index];
    sweep1_tick  <= sweep_index[3] ? tick1 : tick0;
    sweep2_index <= sweep1_index;
    sweep2_stale <= sweep1_tick - sweep1_last >= STALE_AGE;
  end

  always_comb begin
    sweep_clear = '0;
    sweep_clear[sweep2_index] = sweep2_valid & sweep2_stale;
  end

  // EVENT FIFO
  logic [EVENT_DEPTH-1:0][63:0] event_word;
  logic [2:0]                   event_write;
  logic [2:0]                   event_read;
  logic [3:0]                   event_count;
  logic                         push;
  logic                         pop;
  logic                         skid_valid;
  logic [63:0]                  skid_data;
  logic [63:0]                  head;
  logic [63:0]                  new_event;
  logic                         port_load;
  logic                         skid_clk;

  assign new_event = {rec_centre, rec_width, tpl_count[p3_template], rec_stream, p3_template, arrival32};
  assign push      = fire & (event_count != EVENTS_FULL);
  assign pop       = (event_count != '0) & ~skid_valid;
  assign head      = event_word[event_read];

  for (genvar w = 0; w < EVENT_DEPTH; w++) begin : g_event
    logic        word_clk;
    logic [63:0] word;

    dfs_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (push & (event_write == 3'(w))),
      .test_enable(test_enable),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk)
      word <= new_event;

    assign event_word[w] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_write <= '0;
      event_read  <= '0;
      event_count <= '0;
      event_drop  <= 1'b0;
    end else begin
      if (push) event_write <= event_write + 3'd1;
      if (pop)  event_read  <= event_read + 3'd1;
      event_count <= event_count + 4'(push) - 4'(pop);
      event_drop  <= fire & ~push;
    end
  end

  // EVENT PORT
  // Skid buffer: the FIFO side sees only registered state, evt_ready reaches the port registers alone.
  assign port_load = evt_ready | ~evt_valid;

  dfs_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(test_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid_data <= head;

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_load) begin
      evt_valid  <= skid_valid | pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (port_load && (skid_valid || pop)) evt_data <= skid_valid ? skid_data : head;

  assign event_pending = evt_valid;

endmodule
