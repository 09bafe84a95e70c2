`timescale 1ns/1ps

// GATED CLOCK EDGES
// Every gated clock must rise with clk, and aclk rises with clk too. A gate that runs on an
// inverted clock loads its registers half a cycle early, which no port shows.
module dfs_gated_clock_check (
  input logic gated_clk
);

  initial dfs_tb.gated_clocks++;

  always @(posedge gated_clk)
    if (dfs_tb.monitors_on) begin
      dfs_tb.gated_clock_rises++;
      if ($realtime != dfs_tb.clk_rise_time)
        dfs_tb.report($sformatf("%m: gated clock rose %0.3f ns after the rising edge of clk",
                                $realtime - dfs_tb.clk_rise_time));
    end

endmodule

bind dfs_clock_gate dfs_gated_clock_check u_gated_clock_check (.gated_clk(gated_clk));

// TICK MOVER
// Writes the merger's tick registers between two rising edges of clk.
module dfs_tick_mover (
  input logic        clk,
  input logic [31:0] tick0,
  input logic [31:0] tick1
);

  initial dfs_tb.tick_move_present = 1'b1;

  always @(negedge clk)
    if (dfs_tb.tick_move_armed) begin
      if (!dfs_tb.tick_moved[0] && tick0 == dfs_tb.tick_move_at) begin
        dfs_merger.g_tick[0].tick_n = ~dfs_tb.tick_move_to;
        dfs_tb.tick_moved[0] = 1'b1;
      end
      if (!dfs_tb.tick_moved[1] && tick1 == dfs_tb.tick_move_at) begin
        dfs_merger.g_tick[1].tick_n = ~dfs_tb.tick_move_to;
        dfs_tb.tick_moved[1] = 1'b1;
      end
    end

endmodule

bind dfs_merger dfs_tick_mover u_tick_mover (.clk(clk), .tick0(tick0), .tick1(tick1));

// MERGER JOINS AND RECORD SLOTS
// A decision reaches at most two open entries, since the merger joins just one into the other.
// Records are written as soon as they are divided, so the check keeps its own map of the written
// slots of each stream, from the write pointer up. No record is written in the cycle of a join of
// its stream. A join whose freed slot lies below a written slot must send one move request, with
// the freed slot and one past the highest written slot, and the map then closes the gap. The write
// pointer may pass only written slots. Slots count from the write pointer, modulo 256.
module dfs_join_check (
  input logic             clk,
  input logic             reset,
  input logic [15:0]      hit,
  input logic [15:0]      absorbed,
  input logic [15:0]      upd_absorbed,
  input logic             upd_stream,
  input logic [15:0][7:0] entry_slot,
  input logic [1:0]       restart_stream,
  input logic [1:0][8:0]  committed,
  input logic [8:0]       ready_pointer0,
  input logic [8:0]       ready_pointer1,
  input logic             write_go,
  input logic             write_stream,
  input logic [7:0]       write_slot,
  input logic [1:0]       finished_valid,
  input logic [1:0]       moving,
  input logic             record_move_valid,
  input logic             record_move_stream,
  input logic [7:0]       record_move_slot,
  input logic [7:0]       record_move_top,
  input logic             div_holding,
  input logic             div_shift
);

  bit              written [2][256];      // written and not yet passed by the write pointer
  logic [1:0][8:0] passed;                // write pointer as last seen
  logic [1:0][8:0] pointer;
  logic [1:0][15:0] finished_ahead;      // older open entries of each finished record
  logic [7:0]      joined_slot;
  logic [7:0]      pointer_slot;
  logic [7:0]      joined_distance;
  logic [7:0]      write_distance;
  logic [8:0]      write_span;
  int              top_distance;          // one past the highest written slot, from the write pointer
  bit              request_due;           // a move request must follow in the next cycle
  logic            request_stream;
  logic [7:0]      request_slot;
  logic [7:0]      request_top;
  longint          joins = 0;
  longint          joins_below_written = 0;
  longint          join_held_cycles = 0;
  longint          move_requests = 0;
  longint          early_writes = 0;
  longint          divider_moves = 0;
  longint          finished_moves = 0;
  longint          waiting_cycles [2] = '{0, 0};

  string           here;                  // instance path for reports

  initial here = $sformatf("%m");

  assign pointer        = {ready_pointer1, ready_pointer0};
  assign finished_ahead = {dfs_merger.g_finished[1].ahead, dfs_merger.g_finished[0].ahead};

  always_comb begin
    joined_slot = '0;
    for (int e = 0; e < 16; e++)
      if (upd_absorbed[e]) joined_slot |= entry_slot[e];
  end

  always @(posedge clk)
    if (reset) begin
      foreach (written[s, slot]) written[s][slot] = 1'b0;
      passed = '0;
      request_due = 1'b0;
    end else begin
      // Move request of the join one cycle ago
      if (dfs_tb.monitors_on) begin
        if (record_move_valid && !request_due)
          dfs_tb.report($sformatf("%s: rx%0d move request for slot %0d (top %0d) with no written record above a joined slot, clk cycle %0d",
                                  here, record_move_stream, record_move_slot, record_move_top, dfs_tb.clk_cycle));
        else if (request_due && !record_move_valid)
          dfs_tb.report($sformatf("%s: rx%0d join at slot %0d below written slots up to %0d sent no move request, clk cycle %0d",
                                  here, request_stream, request_slot, request_top - 8'd1, dfs_tb.clk_cycle));
        else if (request_due && {record_move_stream, record_move_slot, record_move_top} != {request_stream, request_slot, request_top})
          dfs_tb.report($sformatf("%s: move request rx%0d slot %0d top %0d, expected rx%0d slot %0d top %0d, clk cycle %0d",
                                  here, record_move_stream, record_move_slot, record_move_top,
                                  request_stream, request_slot, request_top, dfs_tb.clk_cycle));
      end
      if (dfs_tb.monitors_on && record_move_valid) move_requests++;
      request_due = 1'b0;

      // Slots passed by the write pointer
      // Each must hold its record by then. Passed before the checks below, which count from the
      // pointer of this cycle.
      for (int s = 0; s < 2; s++)
        while (passed[s] != pointer[s]) begin
          if (dfs_tb.monitors_on && !written[s][passed[s][7:0]])
            dfs_tb.report($sformatf("%s: rx%0d write pointer passed slot %0d before its record was written, clk cycle %0d",
                                    here, s, passed[s][7:0], dfs_tb.clk_cycle));
          written[s][passed[s][7:0]] = 1'b0;
          passed[s] += 9'd1;
        end

      // Decisions
      if (dfs_tb.monitors_on) begin
        if ($countones(hit) > 2)
          dfs_tb.report($sformatf("%s: a decision reaches %0d entries (hit 0x%04h)", here, $countones(hit), hit));
        if (absorbed != '0) joins++;
      end

      // Record write
      if (write_go) begin
        write_distance = write_slot - pointer[write_stream][7:0];
        write_span     = committed[write_stream] - pointer[write_stream];
        if (dfs_tb.monitors_on) begin
          if (9'(write_distance) >= write_span)
            dfs_tb.report($sformatf("%s: rx%0d record written to slot %0d, outside write pointer %0d to record count %0d",
                                    here, write_stream, write_slot, pointer[write_stream], committed[write_stream]));
          if (written[write_stream][write_slot])
            dfs_tb.report($sformatf("%s: rx%0d slot %0d written twice before the write pointer passed it, clk cycle %0d",
                                    here, write_stream, write_slot, dfs_tb.clk_cycle));
          if ($countones(finished_ahead[write_stream]) > 1) early_writes++;
        end
        written[write_stream][write_slot] = 1'b1;
      end

      // Join
      if (upd_absorbed != '0 && !restart_stream[upd_stream]) begin
        pointer_slot    = pointer[upd_stream][7:0];
        joined_distance = joined_slot - pointer_slot;
        top_distance    = 0;
        for (int distance = 0; distance < 256; distance++)
          if (written[upd_stream][8'(pointer_slot + distance)]) top_distance = distance + 1;
        if (dfs_tb.monitors_on) begin
          if (write_go && write_stream == upd_stream)
            dfs_tb.report($sformatf("%s: rx%0d record written to slot %0d in the cycle of a join at slot %0d, clk cycle %0d",
                                    here, upd_stream, write_slot, joined_slot, dfs_tb.clk_cycle));
          if (finished_valid[upd_stream] && !moving[upd_stream]) join_held_cycles++;
          if (written[upd_stream][joined_slot])
            dfs_tb.report($sformatf("%s: rx%0d entry joined away at slot %0d, which holds a written record, clk cycle %0d",
                                    here, upd_stream, joined_slot, dfs_tb.clk_cycle));
          if (div_holding && div_shift) divider_moves++;
          for (int s = 0; s < 2; s++)
            if (finished_valid[s] && |(finished_ahead[s] & upd_absorbed)) finished_moves++;
        end
        if (int'(joined_distance) < top_distance) begin
          request_due    = 1'b1;
          request_stream = upd_stream;
          request_slot   = joined_slot;
          request_top    = pointer_slot + 8'(top_distance);
          if (dfs_tb.monitors_on) joins_below_written++;
          for (int distance = int'(joined_distance); distance < top_distance - 1; distance++)
            written[upd_stream][8'(pointer_slot + distance)] = written[upd_stream][8'(pointer_slot + distance + 1)];
          written[upd_stream][8'(pointer_slot + top_distance - 1)] = 1'b0;
        end
      end

      if (dfs_tb.monitors_on)
        for (int s = 0; s < 2; s++)
          if (finished_valid[s] && moving[s]) waiting_cycles[s]++;

      // A restart clears the ring and the pointer
      for (int s = 0; s < 2; s++)
        if (restart_stream[s]) begin
          foreach (written[s][slot]) written[s][slot] = 1'b0;
          passed[s] = '0;
          if (request_stream == 1'(s)) request_due = 1'b0;
        end
    end

  final begin
    $display("CHECK merger joins in the whole run: %0d", joins);
    $display("CHECK merger joins below a written record in the whole run: %0d", joins_below_written);
    $display("CHECK merger cycles a finished record waited for a join of its stream in the whole run: %0d", join_held_cycles);
    $display("CHECK merger move requests in the whole run: %0d", move_requests);
    $display("CHECK merger records written before their slot was final in the whole run: %0d", early_writes);
    $display("CHECK merger joins that moved the divided record in the whole run: %0d", divider_moves);
    $display("CHECK merger joins that moved a finished record in the whole run: %0d", finished_moves);
    $display("CHECK merger cycles a finished record waited for a move in the whole run: %0d, rx0 %0d, rx1 %0d",
             waiting_cycles[0] + waiting_cycles[1], waiting_cycles[0], waiting_cycles[1]);
  end

endmodule

bind dfs_merger dfs_join_check u_join_check (
  .clk                (clk),
  .reset              (reset),
  .hit                (hit),
  .absorbed           (absorbed),
  .upd_absorbed       (upd_absorbed),
  .upd_stream         (upd_stream),
  .entry_slot         (entry_slot),
  .restart_stream     (restart_stream),
  .committed          (committed),
  .ready_pointer0     (ready_pointer0),
  .ready_pointer1     (ready_pointer1),
  .write_go           (write_go),
  .write_stream       (write_stream),
  .write_slot         (write_slot),
  .finished_valid     (finished_valid),
  .moving             (moving),
  .record_move_valid  (record_move_valid),
  .record_move_stream (record_move_stream),
  .record_move_slot   (record_move_slot),
  .record_move_top    (record_move_top),
  .div_holding        (div_holding),
  .div_shift          (div_shift)
);

// RECORD RING AND MOVES
// The check keeps a shadow of each stream's ring. Merger writes fill it, and each move request is
// replayed on it one slot at a time, as the matcher's move writes go by, so every move read and
// write is held to the slot and record that the shadow expects. A gap leaves the copy at its top
// slot stale. Slots from the read pointer up to the write pointer are published, and no write may
// reach them. Every matcher read, and every RECORD read of a slot that holds a record of the run,
// must return the shadow's record. A RECORD read never shares its cycle with a write of its
// stream, so this holds above the write pointer as well.
// Each request also takes its own position in the stream's gap FIFO, which must be the one that
// its gap starts from. A position counts as tested once a gap waits in it while later requests are
// pushed, and the shadow holds a record between the gap's slot and the slot of the last of them
// when the gap starts. A write enable that also reached that position would start the gap from
// the later slot, and that record would go to the wrong slot.
module dfs_ring_check (
  input logic             clk,
  input logic             reset,
  input logic [1:0]       stream_restart,
  input logic             record_write_valid,
  input logic             record_write_stream,
  input logic [7:0]       record_write_slot,
  input logic [63:0]      record_write_data,
  input logic             record_move_valid,
  input logic             record_move_stream,
  input logic [7:0]       record_move_slot,
  input logic [7:0]       record_move_top,
  input logic [1:0]       record_move_busy,
  input logic [8:0]       ready_pointer0,
  input logic [8:0]       ready_pointer1,
  input logic [8:0]       read_pointer0,
  input logic [8:0]       read_pointer1,
  input logic             issue,
  input logic             pick_stream,
  input logic             landing,
  input logic             readback_issue,
  input logic             record_read_stream,
  input logic [7:0]       record_read_slot,
  input logic             record_read_ack,
  input logic [63:0]      record_read_data,
  input logic [1:0]       ram_write,
  input logic [1:0][7:0]  ram_address,
  input logic [1:0][63:0] ram_data,
  input logic [1:0][1:0]  move_state,
  input logic [1:0]       move_read,
  input logic [1:0][4:0]  gap_count,
  input logic [1:0][3:0]  gap_head,
  input logic [1:0][7:0]  gap_slot,
  input logic [1:0][7:0]  move_source,
  input logic [1:0][7:0]  move_end,
  input logic [1:0][63:0] move_data
);

  localparam logic [1:0] MOVE_IDLE  = 2'd0;
  localparam logic [1:0] MOVE_READ  = 2'd1;
  localparam logic [1:0] MOVE_WRITE = 2'd3;
  localparam int         GAPS_LIMIT = 15;

  typedef struct packed {
    logic [7:0] slot;
    logic [7:0] top;
    logic [3:0] position;               // in the stream's gap FIFO
    logic       pushed_behind;          // a later request was pushed while the gap waited
    logic [7:0] behind_slot;            // slot of the last such request
  } gap_t;

  logic [63:0]     shadow [2][256];
  bit              known [2][256];        // the slot holds a record of the current run
  gap_t            requested [2][$];      // move requests not yet started, oldest first
  bit   [1:0]      gap_active;
  gap_t [1:0]      gap;
  logic [1:0][7:0] target;                // next slot that the active gap writes
  logic [1:0][3:0] tail;                  // FIFO position of the next request
  bit              held_waiting [2][16];  // the position held a waiting gap with a record between it and a later push
  logic [1:0][8:0] published;             // published slots, from the read pointer
  logic [1:0][8:0] reader;
  logic [1:0][8:0] writer;
  logic [7:0]      source;
  bit              match_due;
  logic            match_stream;
  logic [7:0]      match_slot;
  bit              match_known;
  logic [63:0]     match_record;
  bit              readback_due;
  logic            readback_stream;
  logic [7:0]      readback_slot;
  logic [63:0]     readback_record;
  int              batch_gaps [2];
  longint          move_requests = 0;
  longint          batches = 0;
  longint          records_moved = 0;
  longint          slots_moved = 0;
  longint          waited_reads = 0;
  longint          reads_beside_moves = 0;
  longint          readbacks_during_moves = 0;
  longint          matches_compared = 0;
  longint          readbacks_compared = 0;
  int              most_waiting = 0;
  int              most_in_batch = 0;

  string           here;                  // instance path for reports

  initial begin
    here = $sformatf("%m");
    dfs_tb.ring_check_present = 1'b1;
  end

  assign reader = {read_pointer1, read_pointer0};
  assign writer = {ready_pointer1, ready_pointer0};

  for (genvar s = 0; s < 2; s++) begin : g_published
    assign published[s] = writer[s] - reader[s];
  end

  function automatic bit is_published(input int stream, input logic [7:0] slot);
    return 9'(slot - reader[stream][7:0]) < published[stream];
  endfunction

  function automatic int held_positions(input int stream);
    int count = 0;
    foreach (held_waiting[stream][position]) count += int'(held_waiting[stream][position]);
    return count;
  endfunction

  function automatic bit record_between(input int stream, input logic [7:0] first, input logic [7:0] second);
    logic [7:0] low;
    logic [7:0] high;
    low  = first - writer[stream][7:0];
    high = second - writer[stream][7:0];
    if (low > high) {low, high} = {high, low};
    for (logic [8:0] distance = 9'(low) + 9'd1; distance < 9'(high); distance++)
      if (known[stream][8'(writer[stream][7:0] + distance)]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void clear_stream(input int stream);
    foreach (known[stream][slot]) known[stream][slot] = 1'b0;
    requested[stream].delete();
    gap_active[stream] = 1'b0;
    tail[stream] = '0;
    batch_gaps[stream] = 0;
    if (match_stream == 1'(stream)) match_due = 1'b0;
    if (readback_stream == 1'(stream)) readback_due = 1'b0;
  endfunction

  always @(posedge clk)
    if (reset) begin
      for (int s = 0; s < 2; s++) clear_stream(s);
      match_due = 1'b0;
      readback_due = 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        // Outstanding gaps
        if (dfs_tb.monitors_on && int'(gap_count[s]) != requested[s].size() + int'(gap_active[s]))
          dfs_tb.report($sformatf("%s: rx%0d holds %0d gaps, %0d requested and not finished, clk cycle %0d",
                                  here, s, gap_count[s], requested[s].size() + int'(gap_active[s]), dfs_tb.clk_cycle));
        if (int'(gap_count[s]) > most_waiting) most_waiting = int'(gap_count[s]);

        // Merger write
        if (record_write_valid && record_write_stream == 1'(s)) begin
          if (dfs_tb.monitors_on) begin
            if (record_move_busy[s])
              dfs_tb.report($sformatf("%s: rx%0d merger write to slot %0d while the stream's records move, clk cycle %0d",
                                      here, s, record_write_slot, dfs_tb.clk_cycle));
            if (move_state[s] == MOVE_WRITE)
              dfs_tb.report($sformatf("%s: rx%0d merger write to slot %0d meets a move write, clk cycle %0d",
                                      here, s, record_write_slot, dfs_tb.clk_cycle));
            if (is_published(s, record_write_slot))
              dfs_tb.report($sformatf("%s: rx%0d merger write to published slot %0d (read pointer %0d, write pointer %0d), clk cycle %0d",
                                      here, s, record_write_slot, reader[s], writer[s], dfs_tb.clk_cycle));
          end
          shadow[s][record_write_slot] = record_write_data;
          known[s][record_write_slot]  = 1'b1;
        end

        // Gap start
        if (move_state[s] == MOVE_IDLE && gap_count[s] != '0) begin
          if (requested[s].size() == 0) begin
            if (dfs_tb.monitors_on)
              dfs_tb.report($sformatf("%s: rx%0d gap at slot %0d started with no move request outstanding, clk cycle %0d",
                                      here, s, gap_slot[s], dfs_tb.clk_cycle));
          end else begin
            gap[s] = requested[s].pop_front();
            gap_active[s] = 1'b1;
            target[s] = gap[s].slot;
            if (dfs_tb.monitors_on && (gap_slot[s] != gap[s].slot || move_end[s] != gap[s].top))
              dfs_tb.report($sformatf("%s: rx%0d gap starts at slot %0d with move end %0d, requested slot %0d top %0d, clk cycle %0d",
                                      here, s, gap_slot[s], move_end[s], gap[s].slot, gap[s].top, dfs_tb.clk_cycle));
            if (dfs_tb.monitors_on && gap_head[s] != gap[s].position)
              dfs_tb.report($sformatf("%s: rx%0d gap starts from FIFO position %0d, requested into position %0d, clk cycle %0d",
                                      here, s, gap_head[s], gap[s].position, dfs_tb.clk_cycle));
            if (dfs_tb.monitors_on && gap[s].pushed_behind && record_between(s, gap[s].slot, gap[s].behind_slot))
              held_waiting[s][gap[s].position] = 1'b1;
          end
        end

        // Move read
        if (move_state[s] == MOVE_READ) begin
          if (move_read[s]) begin
            if (dfs_tb.monitors_on && gap_active[s] && ram_address[s] != target[s] + 8'd1)
              dfs_tb.report($sformatf("%s: rx%0d move read of slot %0d, expected slot %0d, clk cycle %0d",
                                      here, s, ram_address[s], target[s] + 8'd1, dfs_tb.clk_cycle));
          end else if (dfs_tb.monitors_on) waited_reads++;
        end

        // Move write
        if (move_state[s] == MOVE_WRITE) begin
          source = target[s] + 8'd1;
          if (!gap_active[s]) begin
            if (dfs_tb.monitors_on)
              dfs_tb.report($sformatf("%s: rx%0d move write to slot %0d with no gap started, clk cycle %0d",
                                      here, s, ram_address[s], dfs_tb.clk_cycle));
          end else begin
            if (dfs_tb.monitors_on) begin
              if (!ram_write[s] && ram_address[s] != target[s])
                dfs_tb.report($sformatf("%s: rx%0d move write to slot %0d, expected slot %0d (gap %0d, top %0d), clk cycle %0d",
                                        here, s, ram_address[s], target[s], gap[s].slot, gap[s].top, dfs_tb.clk_cycle));
              if (known[s][source] && move_data[s] !== shadow[s][source])
                dfs_tb.report($sformatf("%s: rx%0d move into slot %0d writes 0x%016h, expected 0x%016h from slot %0d, clk cycle %0d",
                                        here, s, target[s], move_data[s], shadow[s][source], source, dfs_tb.clk_cycle));
              if (is_published(s, target[s]))
                dfs_tb.report($sformatf("%s: rx%0d move write to published slot %0d (read pointer %0d, write pointer %0d), clk cycle %0d",
                                        here, s, target[s], reader[s], writer[s], dfs_tb.clk_cycle));
              slots_moved++;
              if (known[s][source]) records_moved++;
            end
            shadow[s][target[s]] = shadow[s][source];
            known[s][target[s]]  = known[s][source];
            target[s] = source;

            // Gap end
            if (move_source[s] + 8'd1 == move_end[s]) begin
              if (dfs_tb.monitors_on && target[s] != gap[s].top - 8'd1)
                dfs_tb.report($sformatf("%s: rx%0d gap at slot %0d ends below slot %0d, requested top %0d, clk cycle %0d",
                                        here, s, gap[s].slot, target[s], gap[s].top, dfs_tb.clk_cycle));
              known[s][gap[s].top - 8'd1] = 1'b0;
              gap_active[s] = 1'b0;
            end
          end
        end

        // Move request
        if (record_move_valid && record_move_stream == 1'(s) && !stream_restart[s]) begin
          if (dfs_tb.monitors_on) begin
            if (int'(gap_count[s]) >= GAPS_LIMIT)
              dfs_tb.report($sformatf("%s: rx%0d move request for slot %0d with %0d gaps outstanding, clk cycle %0d",
                                      here, s, record_move_slot, gap_count[s], dfs_tb.clk_cycle));
            move_requests++;
            if (!record_move_busy[s]) begin
              batches++;
              batch_gaps[s] = 0;
            end
            batch_gaps[s]++;
            if (batch_gaps[s] > most_in_batch) most_in_batch = batch_gaps[s];
          end
          foreach (requested[s][index]) begin
            requested[s][index].pushed_behind = 1'b1;
            requested[s][index].behind_slot   = record_move_slot;
          end
          requested[s].push_back('{slot: record_move_slot, top: record_move_top, position: tail[s],
                                   pushed_behind: 1'b0, behind_slot: 8'd0});
          tail[s] += 4'd1;
        end
      end

      // Matcher read
      // Compared where it lands, two cycles after the read.
      if (landing && match_due) begin
        if (dfs_tb.monitors_on) begin
          if (!match_known)
            dfs_tb.report($sformatf("%s: rx%0d matcher read of slot %0d, which holds no record of the run, clk cycle %0d",
                                    here, match_stream, match_slot, dfs_tb.clk_cycle));
          else if (ram_data[match_stream] !== match_record)
            dfs_tb.report($sformatf("%s: rx%0d matcher read of slot %0d returned 0x%016h, expected 0x%016h, clk cycle %0d",
                                    here, match_stream, match_slot, ram_data[match_stream], match_record, dfs_tb.clk_cycle));
          matches_compared++;
        end
        match_due = 1'b0;
      end
      if (issue) begin
        match_due    = 1'b1;
        match_stream = pick_stream;
        match_slot   = reader[pick_stream][7:0];
        match_known  = known[pick_stream][match_slot];
        match_record = shadow[pick_stream][match_slot];
        if (dfs_tb.monitors_on && record_move_busy[~pick_stream]) reads_beside_moves++;
      end

      // RECORD read
      if (record_read_ack && readback_due) begin
        if (dfs_tb.monitors_on) begin
          if (record_read_data !== readback_record)
            dfs_tb.report($sformatf("%s: RECORD read of rx%0d slot %0d returned 0x%016h, expected 0x%016h, clk cycle %0d",
                                    here, readback_stream, readback_slot, record_read_data, readback_record, dfs_tb.clk_cycle));
          readbacks_compared++;
        end
        readback_due = 1'b0;
      end
      if (readback_issue) begin
        readback_stream = record_read_stream;
        readback_slot   = record_read_slot;
        readback_record = shadow[record_read_stream][record_read_slot];
        readback_due    = known[record_read_stream][record_read_slot];
        if (dfs_tb.monitors_on && record_move_busy[record_read_stream]) readbacks_during_moves++;
      end

      for (int s = 0; s < 2; s++)
        if (stream_restart[s]) clear_stream(s);
    end

  final begin
    $display("CHECK matcher move requests in the whole run: %0d, in %0d batches", move_requests, batches);
    $display("CHECK matcher most gaps waiting in the whole run: %0d, most gaps in one batch: %0d", most_waiting, most_in_batch);
    for (int s = 0; s < 2; s++)
      $display("CHECK matcher rx%0d FIFO positions holding a waiting gap at a later push, with a record between their slots, in the whole run: %0d of 16",
               s, held_positions(s));
    $display("CHECK matcher records moved in the whole run: %0d, in %0d slot moves", records_moved, slots_moved);
    $display("CHECK matcher move reads that waited for the port in the whole run: %0d", waited_reads);
    $display("CHECK matcher reads of one stream while the other's records move in the whole run: %0d", reads_beside_moves);
    $display("CHECK matcher RECORD reads of a stream while its records move in the whole run: %0d", readbacks_during_moves);
    $display("CHECK matcher reads compared with the ring shadow in the whole run: %0d, RECORD reads: %0d",
             matches_compared, readbacks_compared);
  end

endmodule

bind dfs_matcher dfs_ring_check u_ring_check (
  .clk                (clk),
  .reset              (reset),
  .stream_restart     (stream_restart),
  .record_write_valid (record_write_valid),
  .record_write_stream(record_write_stream),
  .record_write_slot  (record_write_slot),
  .record_write_data  (record_write_data),
  .record_move_valid  (record_move_valid),
  .record_move_stream (record_move_stream),
  .record_move_slot   (record_move_slot),
  .record_move_top    (record_move_top),
  .record_move_busy   (record_move_busy),
  .ready_pointer0     (ready_pointer0),
  .ready_pointer1     (ready_pointer1),
  .read_pointer0      (read_pointer0),
  .read_pointer1      (read_pointer1),
  .issue              (issue),
  .pick_stream        (pick_stream),
  .landing            (state == LAND),
  .readback_issue     (readback_issue),
  .record_read_stream (record_read_stream),
  .record_read_slot   (record_read_slot),
  .record_read_ack    (record_read_ack),
  .record_read_data   (record_read_data),
  .ram_write          (ram_write),
  .ram_address        (ram_address),
  .ram_data           (ram_data),
  .move_state         ({g_records[1].move_state, g_records[0].move_state}),
  .move_read          ({g_records[1].move_read, g_records[0].move_read}),
  .gap_count          ({g_records[1].gap_count, g_records[0].gap_count}),
  .gap_head           ({g_records[1].gap_head, g_records[0].gap_head}),
  .gap_slot           ({g_records[1].gap[g_records[1].gap_head], g_records[0].gap[g_records[0].gap_head]}),
  .move_source        ({g_records[1].move_source, g_records[0].move_source}),
  .move_end           ({g_records[1].move_end, g_records[0].move_end}),
  .move_data          ({g_records[1].write_data, g_records[0].write_data})
);

// CONTEXT READS
module dfs_context_read_count (
  input logic clk,
  input logic read_enable
);

  initial dfs_tb.context_macro_present = 1'b1;

  always @(posedge clk)
    if (read_enable) dfs_tb.context_macro_reads++;

endmodule

bind dfs_context_ram dfs_context_read_count u_context_read_count (.clk(clk), .read_enable(read_enable));

// CONTEXT READ WAIT
// Counts from the cycle in which the core takes a CONTEXT read to its acknowledge, against the
// interface's bound, and reports a read that is still waiting when the bound has passed.
module dfs_context_wait_check (
  input logic clk,
  input logic reset,
  input logic start_context,
  input logic context_read_request,
  input logic context_read_ack
);

  localparam int WAIT_LIMIT = 58;   // core cycles

  bit     waiting = 1'b0;
  bit     late = 1'b0;
  int     wait_cycles = 0;
  int     longest = 0;
  longint answered = 0;

  always @(posedge clk)
    if (reset) begin
      waiting = 1'b0;
    end else begin
      if (waiting) wait_cycles++;
      if (waiting && wait_cycles > WAIT_LIMIT && !late) begin
        late = 1'b1;
        dfs_tb.report($sformatf("%m: CONTEXT read not answered %0d core cycles after the core took it",
                                WAIT_LIMIT));
      end
      if (waiting && context_read_request && context_read_ack) begin
        waiting = 1'b0;
        answered++;
        if (wait_cycles > longest) longest = wait_cycles;
      end
      if (start_context) begin
        waiting = 1'b1;
        late = 1'b0;
        wait_cycles = 0;
      end
    end

  final
    if (dfs_tb.bound_checks)
      $display("CHECK %s bound checks: %0d CONTEXT reads answered, longest wait %0d core cycles (bound %0d)",
               dfs_tb.test_name, answered, longest, WAIT_LIMIT);

endmodule

bind dfs_regs dfs_context_wait_check u_context_wait_check (
  .clk                 (clk),
  .reset               (reset),
  .start_context       (start_context),
  .context_read_request(context_read_request),
  .context_read_ack    (context_read_ack)
);

// CLOCK-GATING CELL
// Behavioural model of the kit's cell for runs outside sign-off, which brings its own.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  always_latch
    if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
