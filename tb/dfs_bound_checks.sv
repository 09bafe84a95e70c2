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
// slots of each stream, from the write pointer up, and every join closes the gap at its freed slot
// in that map. No record is written in the cycle of a join of its stream. Every join must send one
// join request in the next cycle, with the freed slot and the top, which is the record count before
// the join less one, unless its stream restarts in the cycle of the join. The check counts records
// itself from the opens and joins. The write pointer may pass only written slots, several in one
// step. Slots count from the write pointer, modulo 256.
module dfs_join_check (
  input logic             clk,
  input logic             reset,
  input logic [15:0]      hit,
  input logic [15:0]      absorbed,
  input logic [15:0]      upd_absorbed,
  input logic             upd_stream,
  input logic [15:0][7:0] entry_slot,
  input logic             can_open,
  input logic             dec_stream,
  input logic [1:0]       restart_stream,
  input logic [1:0][8:0]  committed,
  input logic [8:0]       ready_pointer0,
  input logic [8:0]       ready_pointer1,
  input logic             write_go,
  input logic             write_stream,
  input logic [7:0]       write_slot,
  input logic [1:0]       finished_valid,
  input logic             record_join_valid,
  input logic             record_join_stream,
  input logic [7:0]       record_join_slot,
  input logic [7:0]       record_join_top,
  input logic             div_holding,
  input logic             div_shift
);

  bit               written [2][256];     // written and not yet passed by the write pointer
  logic [1:0][8:0]  passed;               // write pointer as last seen
  logic [1:0][8:0]  pointer;
  logic [1:0][8:0]  count;                // records of the run, opened less joined
  logic [1:0][15:0] finished_ahead;       // older open entries of each finished record
  logic [7:0]       joined_slot;
  logic [7:0]       pointer_slot;
  logic [7:0]       joined_distance;
  logic [7:0]       write_distance;
  logic [8:0]       write_span;
  int               step;
  bit               written_above;
  bit               request_due;          // a join request must follow in the next cycle
  logic             request_stream;
  logic [7:0]       request_slot;
  logic [7:0]       request_top;
  longint           joins = 0;
  longint           join_requests = 0;
  longint           joins_below_written [2] = '{0, 0};
  longint           join_held_cycles = 0;
  longint           early_writes = 0;
  longint           divider_shifts = 0;
  longint           finished_shifts = 0;
  longint           long_steps = 0;
  int               longest_step = 0;

  string            here;                 // instance path for reports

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
      count = '0;
      request_due = 1'b0;
    end else begin
      // Join request of the join one cycle ago
      if (dfs_tb.monitors_on) begin
        if (record_join_valid && !request_due)
          dfs_tb.report($sformatf("%s: rx%0d join request for slot %0d (top %0d) with no join one cycle before, clk cycle %0d",
                                  here, record_join_stream, record_join_slot, record_join_top, dfs_tb.clk_cycle));
        else if (request_due && !record_join_valid)
          dfs_tb.report($sformatf("%s: rx%0d join at slot %0d (top %0d) sent no join request, clk cycle %0d",
                                  here, request_stream, request_slot, request_top, dfs_tb.clk_cycle));
        else if (request_due && {record_join_stream, record_join_slot, record_join_top} != {request_stream, request_slot, request_top})
          dfs_tb.report($sformatf("%s: join request rx%0d slot %0d top %0d, expected rx%0d slot %0d top %0d, clk cycle %0d",
                                  here, record_join_stream, record_join_slot, record_join_top,
                                  request_stream, request_slot, request_top, dfs_tb.clk_cycle));
        if (record_join_valid) join_requests++;
      end
      request_due = 1'b0;

      // Slots passed by the write pointer
      // Each must hold its record by then. Passed before the checks below, which count from the
      // pointer of this cycle.
      for (int s = 0; s < 2; s++) begin
        step = 0;
        while (passed[s] != pointer[s]) begin
          if (dfs_tb.monitors_on && !written[s][passed[s][7:0]])
            dfs_tb.report($sformatf("%s: rx%0d write pointer passed slot %0d before its record was written, clk cycle %0d",
                                    here, s, passed[s][7:0], dfs_tb.clk_cycle));
          written[s][passed[s][7:0]] = 1'b0;
          passed[s] += 9'd1;
          step++;
        end
        if (dfs_tb.monitors_on && step > 1) long_steps++;
        if (dfs_tb.monitors_on && step > longest_step) longest_step = step;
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
      // The freed slot closes, and every written slot above it comes down one.
      if (upd_absorbed != '0 && !restart_stream[upd_stream]) begin
        pointer_slot    = pointer[upd_stream][7:0];
        joined_distance = joined_slot - pointer_slot;
        written_above   = 1'b0;
        for (int distance = int'(joined_distance) + 1; distance < 256; distance++)
          if (written[upd_stream][8'(pointer_slot + distance)]) written_above = 1'b1;
        if (dfs_tb.monitors_on) begin
          if (write_go && write_stream == upd_stream)
            dfs_tb.report($sformatf("%s: rx%0d record written to slot %0d in the cycle of a join at slot %0d, clk cycle %0d",
                                    here, upd_stream, write_slot, joined_slot, dfs_tb.clk_cycle));
          if (written[upd_stream][joined_slot])
            dfs_tb.report($sformatf("%s: rx%0d entry joined away at slot %0d, which holds a written record, clk cycle %0d",
                                    here, upd_stream, joined_slot, dfs_tb.clk_cycle));
          if (finished_valid[upd_stream]) join_held_cycles++;
          if (written_above) joins_below_written[upd_stream]++;
          if (div_holding && div_shift) divider_shifts++;
          for (int s = 0; s < 2; s++)
            if (finished_valid[s] && |(finished_ahead[s] & upd_absorbed)) finished_shifts++;
        end
        request_due    = 1'b1;
        request_stream = upd_stream;
        request_slot   = joined_slot;
        request_top    = count[upd_stream][7:0] - 8'd1;
        for (int distance = int'(joined_distance); distance < 255; distance++)
          written[upd_stream][8'(pointer_slot + distance)] = written[upd_stream][8'(pointer_slot + distance + 1)];
        written[upd_stream][8'(pointer_slot + 8'd255)] = 1'b0;
      end

      // Record count
      for (int s = 0; s < 2; s++)
        if (restart_stream[s])
          count[s] = 9'(can_open && dec_stream == 1'(s));
        else
          count[s] += 9'(can_open && dec_stream == 1'(s)) - 9'(upd_absorbed != '0 && upd_stream == 1'(s));

      // A restart clears the ring and the pointer
      for (int s = 0; s < 2; s++)
        if (restart_stream[s]) begin
          foreach (written[s][slot]) written[s][slot] = 1'b0;
          passed[s] = '0;
        end
    end

  final begin
    $display("CHECK merger joins in the whole run: %0d", joins);
    $display("CHECK merger join requests in the whole run: %0d", join_requests);
    $display("CHECK merger joins below a written record in the whole run: %0d, rx0 %0d, rx1 %0d",
             joins_below_written[0] + joins_below_written[1], joins_below_written[0], joins_below_written[1]);
    $display("CHECK merger cycles a finished record waited for a join of its stream in the whole run: %0d", join_held_cycles);
    $display("CHECK merger records written before their slot was final in the whole run: %0d", early_writes);
    $display("CHECK merger joins that lowered the divided record's slot in the whole run: %0d", divider_shifts);
    $display("CHECK merger joins that lowered a finished record's slot in the whole run: %0d", finished_shifts);
    $display("CHECK merger write pointer steps of more than one slot in the whole run: %0d, longest %0d slots",
             long_steps, longest_step);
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
  .can_open           (can_open),
  .dec_stream         (dec_stream),
  .restart_stream     (restart_stream),
  .committed          (committed),
  .ready_pointer0     (ready_pointer0),
  .ready_pointer1     (ready_pointer1),
  .write_go           (write_go),
  .write_stream       (write_stream),
  .write_slot         (write_slot),
  .finished_valid     (finished_valid),
  .record_join_valid  (record_join_valid),
  .record_join_stream (record_join_stream),
  .record_join_slot   (record_join_slot),
  .record_join_top    (record_join_top),
  .div_holding        (div_holding),
  .div_shift          (div_shift)
);

// RECORD RING AND SLOT MAPS
// The check keeps a shadow of each stream's ring by slot, as the slot map shows it. Merger writes
// fill it, and each join request turns it as the map turns, at the edge after the request: every
// slot from the freed slot up to the top, wrapping past 255, takes the record of the slot above,
// and the top takes the freed slot's. Every matcher read, and every RECORD read of a slot whose row was written since the
// reset, must return the shadow's record, and a matcher read or a RECORD read of a published slot
// must find a record of the run there. Slots from the read pointer up to the write pointer are
// published, and a record is pending from its write until the write pointer passes it. No merger
// write may reach the row of another published or pending slot through the map, no join may turn
// a published slot, and a merger write never comes between a join request of its stream and the
// turn.
// The map must stay a permutation of the 256 rows after every join and at the end of the run.
module dfs_ring_check (
  input logic                   clk,
  input logic                   reset,
  input logic [1:0]             stream_restart,
  input logic                   record_write_valid,
  input logic                   record_write_stream,
  input logic [7:0]             record_write_slot,
  input logic [63:0]            record_write_data,
  input logic                   record_join_valid,
  input logic                   record_join_stream,
  input logic [7:0]             record_join_slot,
  input logic [7:0]             record_join_top,
  input logic [8:0]             ready_pointer0,
  input logic [8:0]             ready_pointer1,
  input logic [8:0]             read_pointer0,
  input logic [8:0]             read_pointer1,
  input logic                   issue,
  input logic                   pick_stream,
  input logic                   landing,
  input logic                   readback_issue,
  input logic                   record_read_stream,
  input logic [7:0]             record_read_slot,
  input logic                   record_read_ack,
  input logic [63:0]            record_read_data,
  input logic [1:0]             ram_write,
  input logic [1:0]             joined,
  input logic [1:0][7:0]        ram_row,
  input logic [1:0][63:0]       ram_data,
  input logic [1:0][255:0][7:0] map
);

  logic [63:0]     shadow [2][256];
  bit              known [2][256];        // the slot's row was written since the reset
  bit              fresh [2][256];        // the slot holds a record of the current run
  bit              pending [2][256];      // written, and not yet passed by the write pointer
  bit              lowered [2][256];      // a join brought the slot's record down while it was pending
  logic [1:0][8:0] passing;               // write pointer as last seen
  bit              map_reset = 1'b0;      // the maps have seen a reset
  logic [1:0][8:0] published;             // published slots, from the read pointer
  logic [1:0][8:0] reader;
  logic [1:0][8:0] writer;
  logic [8:0]      span;
  logic [7:0]      checked_slot;
  logic [63:0]     freed_record;
  bit              freed_known;
  bit              freed_fresh;
  bit              freed_pending;
  int              carried;               // pending records that a join lowers
  string           holder;
  bit              match_due;
  logic            match_stream;
  logic [7:0]      match_slot;
  bit              match_fresh;
  logic [63:0]     match_record;
  bit              readback_due;
  logic            readback_stream;
  logic [7:0]      readback_slot;
  bit              readback_fresh;
  bit              readback_published;
  logic [63:0]     readback_record;
  bit   [1:0]      turned;                // the stream's map turned at the last edge
  bit   [1:0]      turn_due;              // a join request in the last cycle, whose turn comes at this edge
  logic [1:0][7:0] turn_slot;
  logic [1:0][7:0] turn_top;
  longint          join_requests = 0;
  longint          wrapped_joins = 0;
  longint          turning_joins = 0;
  longint          records_lowered = 0;
  longint          lowered_reads = 0;
  longint          writes_after_join = 0;
  longint          map_checks = 0;
  longint          matches_compared = 0;
  longint          readbacks_compared = 0;
  longint          published_readbacks = 0;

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
    return {1'b0, 8'(slot - reader[stream][7:0])} < published[stream];
  endfunction

  // Reports the first row that two slots share, and how many rows no slot reaches
  function automatic bit map_is_permutation(input int stream, input string when);
    int owner [256];
    int missing;
    bit shared;
    foreach (owner[row]) owner[row] = -1;
    shared = 1'b0;
    for (int slot = 0; slot < 256; slot++) begin
      if (owner[map[stream][slot]] >= 0 && !shared) begin
        shared = 1'b1;
        dfs_tb.report($sformatf("%s: rx%0d slot map gives row %0d to slots %0d and %0d %s",
                                here, stream, map[stream][slot], owner[map[stream][slot]], slot, when));
      end
      if (owner[map[stream][slot]] < 0) owner[map[stream][slot]] = slot;
    end
    missing = 0;
    foreach (owner[row]) if (owner[row] < 0) missing++;
    if (missing != 0)
      dfs_tb.report($sformatf("%s: rx%0d slot map reaches %0d of 256 rows %s", here, stream, 256 - missing, when));
    return !shared && missing == 0;
  endfunction

  always @(posedge clk)
    if (reset) begin
      for (int s = 0; s < 2; s++)
        for (int k = 0; k < 256; k++) {known[s][k], fresh[s][k], pending[s][k], lowered[s][k]} = 4'b0000;
      passing = '0;
      map_reset = 1'b1;
      turned = '0;
      turn_due = '0;
      match_due = 1'b0;
      readback_due = 1'b0;
    end else begin
      // Map after a join
      for (int s = 0; s < 2; s++)
        if (turned[s] && dfs_tb.monitors_on) begin
          void'(map_is_permutation(s, $sformatf("after the join request of clk cycle %0d", dfs_tb.clk_cycle - 2)));
          map_checks++;
        end

      // Slots passed by the write pointer
      for (int s = 0; s < 2; s++)
        while (passing[s] != writer[s]) begin
          pending[s][passing[s][7:0]] = 1'b0;
          passing[s] += 9'd1;
        end

      // Matcher read
      // Compared where it lands, two cycles after the read.
      if (landing && match_due) begin
        if (dfs_tb.monitors_on) begin
          if (!match_fresh)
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
        match_fresh  = fresh[pick_stream][match_slot];
        match_record = shadow[pick_stream][match_slot];
        if (dfs_tb.monitors_on && match_fresh && lowered[pick_stream][match_slot]) lowered_reads++;
      end

      // RECORD read
      if (record_read_ack && readback_due) begin
        if (dfs_tb.monitors_on) begin
          if (readback_published && !readback_fresh)
            dfs_tb.report($sformatf("%s: RECORD read of published rx%0d slot %0d, which holds no record of the run, clk cycle %0d",
                                    here, readback_stream, readback_slot, dfs_tb.clk_cycle));
          else if (record_read_data !== readback_record)
            dfs_tb.report($sformatf("%s: RECORD read of rx%0d slot %0d returned 0x%016h, expected 0x%016h, clk cycle %0d",
                                    here, readback_stream, readback_slot, record_read_data, readback_record, dfs_tb.clk_cycle));
          readbacks_compared++;
          if (readback_published) published_readbacks++;
        end
        readback_due = 1'b0;
      end
      if (readback_issue) begin
        readback_stream    = record_read_stream;
        readback_slot      = record_read_slot;
        readback_record    = shadow[record_read_stream][record_read_slot];
        readback_fresh     = fresh[record_read_stream][record_read_slot];
        readback_published = is_published(record_read_stream, record_read_slot);
        readback_due       = known[record_read_stream][record_read_slot] || readback_published;
      end

      for (int s = 0; s < 2; s++) begin
        // Merger write
        if (ram_write[s]) begin
          if (dfs_tb.monitors_on) begin
            if (joined[s])
              dfs_tb.report($sformatf("%s: rx%0d merger write to slot %0d in the cycle of a join request for slot %0d, clk cycle %0d",
                                      here, s, record_write_slot, record_join_slot, dfs_tb.clk_cycle));
            if (turn_due[s])
              dfs_tb.report($sformatf("%s: rx%0d merger write to slot %0d in the cycle before its map turns for slot %0d, clk cycle %0d",
                                      here, s, record_write_slot, turn_slot[s], dfs_tb.clk_cycle));
            for (int k = 0; k < 256; k++) begin
              checked_slot = 8'(k);
              if (checked_slot != record_write_slot && map[s][checked_slot] == ram_row[s]
                  && (pending[s][checked_slot] || is_published(s, checked_slot))) begin
                holder = pending[s][checked_slot] ? "pending" : "published";
                dfs_tb.report($sformatf("%s: rx%0d merger write to slot %0d reaches row %0d of slot %0d, which holds a %s record (read pointer %0d, write pointer %0d), clk cycle %0d",
                                        here, s, record_write_slot, ram_row[s], checked_slot, holder,
                                        reader[s], writer[s], dfs_tb.clk_cycle));
                break;
              end
            end
            if (turned[s]) writes_after_join++;
          end
          shadow[s][record_write_slot]  = record_write_data;
          known[s][record_write_slot]   = 1'b1;
          fresh[s][record_write_slot]   = 1'b1;
          pending[s][record_write_slot] = 1'b1;
          lowered[s][record_write_slot] = 1'b0;
        end

        // Join request
        // The map turns at the edge after the request, when every slot of the range takes the one
        // above and the top takes the freed slot's record. No merger write comes in between.
        turned[s] = 1'b0;
        if (turn_due[s]) begin
          span = {1'b0, 8'(turn_top[s] - turn_slot[s])} + 9'd1;
          if (dfs_tb.monitors_on) begin
            join_requests++;
            if (turn_top[s] < turn_slot[s]) wrapped_joins++;
            for (int distance = 0; distance < int'(span); distance++)
              if (is_published(s, turn_slot[s] + 8'(distance))) begin
                dfs_tb.report($sformatf("%s: rx%0d join request for slot %0d top %0d turns published slot %0d (read pointer %0d, write pointer %0d), clk cycle %0d",
                                        here, s, turn_slot[s], turn_top[s], turn_slot[s] + 8'(distance),
                                        reader[s], writer[s], dfs_tb.clk_cycle));
                break;
              end
          end
          freed_record  = shadow[s][turn_slot[s]];
          freed_known   = known[s][turn_slot[s]];
          freed_fresh   = fresh[s][turn_slot[s]];
          freed_pending = pending[s][turn_slot[s]];
          carried = 0;
          for (int distance = 0; distance < int'(span) - 1; distance++) begin
            checked_slot = turn_slot[s] + 8'(distance);
            carried += int'(pending[s][checked_slot + 8'd1]);
            shadow[s][checked_slot]  = shadow[s][checked_slot + 8'd1];
            known[s][checked_slot]   = known[s][checked_slot + 8'd1];
            fresh[s][checked_slot]   = fresh[s][checked_slot + 8'd1];
            pending[s][checked_slot] = pending[s][checked_slot + 8'd1];
            lowered[s][checked_slot] = pending[s][checked_slot + 8'd1];
          end
          if (dfs_tb.monitors_on && carried > 0) begin
            turning_joins++;
            records_lowered += carried;
          end
          shadow[s][turn_top[s]]  = freed_record;
          known[s][turn_top[s]]   = freed_known;
          fresh[s][turn_top[s]]   = freed_fresh;
          pending[s][turn_top[s]] = freed_pending;
          lowered[s][turn_top[s]] = 1'b0;
          turned[s] = 1'b1;
        end
        turn_due[s] = joined[s];
        if (joined[s]) {turn_slot[s], turn_top[s]} = {record_join_slot, record_join_top};

        if (stream_restart[s]) begin
          for (int k = 0; k < 256; k++) {fresh[s][k], pending[s][k], lowered[s][k]} = 3'b000;
          passing[s] = '0;
          if (match_stream == 1'(s)) match_due = 1'b0;
          if (readback_stream == 1'(s)) readback_due = 1'b0;
        end
      end
    end

  final begin
    $display("CHECK matcher join requests in the whole run: %0d, %0d below a written record", join_requests, turning_joins);
    $display("CHECK matcher join requests wrapping past slot 255 in the whole run: %0d", wrapped_joins);
    $display("CHECK matcher records lowered by joins in the whole run: %0d", records_lowered);
    $display("CHECK matcher reads of records that a join lowered in the whole run: %0d", lowered_reads);
    $display("CHECK matcher merger writes two cycles after a join request of their stream in the whole run: %0d",
             writes_after_join);
    $display("CHECK matcher slot maps checked after join requests in the whole run: %0d", map_checks);
    for (int s = 0; s < 2; s++)
      if (map_reset && map_is_permutation(s, "at the end of the run"))
        $display("CHECK matcher rx%0d slot map at the end of the run: a permutation of the 256 rows", s);
    $display("CHECK matcher reads compared with the ring shadow in the whole run: %0d, RECORD reads: %0d, of published slots: %0d",
             matches_compared, readbacks_compared, published_readbacks);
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
  .record_join_valid  (record_join_valid),
  .record_join_stream (record_join_stream),
  .record_join_slot   (record_join_slot),
  .record_join_top    (record_join_top),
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
  .joined             (joined),
  .ram_row            (ram_row),
  .ram_data           (ram_data),
  .map                ({g_records[1].u_slot_map.map, g_records[0].u_slot_map.map})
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
