// Write-back and refill side of the tile cache. Requests leave in the order
// the lookups made them, a write-back always ahead of the refill that evicted
// its tile. A refill beat lands in its bank as it arrives, and a victim is
// read beat by beat into the write-back stream, each in a cycle when the bank
// stage leaves that bank free. A way takes no new data until every beat of
// its victim has been accepted by the bridge.
module cache_memory (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,
  input  logic bridge_reset,
  output logic bridge_cut,
  input  logic refill_push,
  input  logic [15:0] refill_tile,
  input  logic [5:0] refill_set,
  input  logic [1:0] refill_way,
  input  logic writeback_push,
  input  logic [15:0] writeback_tile,
  input  logic [5:0] writeback_set,
  input  logic [1:0] writeback_way,
  output logic [1:0] refill_free,
  output logic [1:0] writeback_free,
  output logic [2:0] refill_used,
  output logic [2:0][15:0] refill_tiles,
  output logic [2:0][5:0] refill_sets,
  output logic [2:0][1:0] refill_ways,
  output logic [2:0] writeback_used,
  output logic [2:0][15:0] writeback_tiles,
  output logic [2:0][5:0] writeback_sets,
  output logic [2:0][1:0] writeback_ways,
  output logic [2:0] refill_kept,
  output logic [2:0] writeback_kept,
  input  logic [7:0] bank_busy,
  input  logic [511:0] bank_rdata,
  output logic fill_write,
  output logic [2:0] fill_bank,
  output logic [8:0] fill_addr,
  output logic [63:0] fill_data,
  output logic drain_read,
  output logic [2:0] drain_bank,
  output logic [8:0] drain_addr,
  output logic mreq_valid,
  input  logic mreq_ready,
  output logic mreq_write,
  output logic [15:0] mreq_tile,
  output logic mwdata_valid,
  input  logic mwdata_ready,
  output logic [63:0] mwdata,
  input  logic mrdata_valid,
  output logic mrdata_ready,
  input  logic [63:0] mrdata,
  output logic memory_idle
);

  logic clk;
  logic drain_clk;

  clock_gate u_cg (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (clk)
  );

  // Bridge reset edge
  logic bridge_reset_seen;

  assign bridge_cut = bridge_reset && !bridge_reset_seen;

  // Refill and write-back queues, three slots each, oldest at the read pointer
  logic [1:0] refill_write_slot;
  logic [1:0] refill_read_slot;
  logic [1:0] writeback_write_slot;
  logic [1:0] writeback_read_slot;

  assign refill_free = 2'd3 - 2'(refill_used[0]) - 2'(refill_used[1]) - 2'(refill_used[2]);
  assign writeback_free = 2'd3 - 2'(writeback_used[0]) - 2'(writeback_used[1]) - 2'(writeback_used[2]);

  // Request queue, eight deep so that it never fills before the slots do
  logic write_request [8];
  logic [15:0] request_tile [8];
  logic [2:0] request_write_slot;
  logic [2:0] request_read_slot;
  logic [3:0] request_count;
  logic [1:0] writebacks_requested;

  assign mreq_valid = (request_count != 4'd0);
  assign mreq_write = write_request[request_read_slot];
  assign mreq_tile = request_tile[request_read_slot];

  // Refill landing. A refill that evicted a dirty victim is pushed together
  // with that victim's write-back, and waits until the write-back has left.
  logic [3:0] fill_beat;
  logic [2:0] refill_waits;
  logic fill_ready;
  logic [5:0] fill_set;
  logic [1:0] fill_way;

  assign fill_set = refill_sets[refill_read_slot];
  assign fill_way = refill_ways[refill_read_slot];

  // Refill beats wait in a two-word buffer, so that mrdata_ready comes from
  // registers and no bank or lookup decision reaches the bridge's read side.
  logic [63:0] beat_word [2];
  logic [1:0] beat_count;
  logic beat_read_slot;
  logic beat_write_slot;
  logic beat_push;
  logic beat_clk;

  assign mrdata_ready = (beat_count != 2'd2) && !bridge_cut;
  assign beat_push = mrdata_valid && mrdata_ready;

  clock_gate u_cg_beat (
    .clk        (clk_core),
    .enable     (beat_push),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_word[beat_write_slot] <= mrdata;
  end

  assign fill_bank = fill_beat[2:0];
  assign fill_addr = {fill_set, fill_way, fill_beat[3]};
  assign fill_data = beat_word[beat_read_slot];
  assign fill_ready = (beat_count != 2'd0) && refill_used[refill_read_slot] && !refill_waits[refill_read_slot] &&
                      !bridge_cut;
  assign fill_write = fill_ready && !bank_busy[fill_bank];

  // Victim drain
  logic [4:0] drain_beat;
  logic [4:0] drain_sent;
  logic [2:0] drain_held;
  logic [1:0] drain_in_flight;
  logic [2:0] drain_bank_late [2];
  logic drain_valid_late [2];
  logic [63:0] drain_entry [4];
  logic [1:0] drain_write_slot;
  logic [1:0] drain_read_slot;
  logic drain_capture;
  logic [5:0] drain_set;
  logic [1:0] drain_way;

  assign drain_set = writeback_sets[writeback_read_slot];
  assign drain_way = writeback_ways[writeback_read_slot];
  assign drain_bank = drain_beat[2:0];
  assign drain_addr = {drain_set, drain_way, drain_beat[3]};
  assign drain_read = writeback_used[writeback_read_slot] && (writebacks_requested != 2'd0) &&
                      !drain_beat[4] && (drain_held + 3'(drain_in_flight) < 3'd4) &&
                      !bank_busy[drain_bank] && !(fill_ready && fill_bank == drain_bank) && !bridge_cut;
  assign drain_capture = drain_valid_late[1];

  assign mwdata_valid = (drain_held != 3'd0);
  assign mwdata = drain_entry[drain_read_slot];

  logic drain_last;

  assign drain_last = mwdata_valid && mwdata_ready && (drain_sent == 5'd15);

  clock_gate u_cg_drain (
    .clk        (clk_core),
    .enable     (drain_capture),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .gated_clk  (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_entry[drain_write_slot] <= bank_rdata[64 * drain_bank_late[1] +: 64];
  end

  // Slots still in use after this cycle
  always_comb begin
    refill_kept = bridge_cut ? 3'd0 : refill_used;
    writeback_kept = bridge_cut ? 3'd0 : writeback_used;
    if (fill_write && fill_beat == 4'd15) begin
      refill_kept[refill_read_slot] = 1'b0;
    end
    if (drain_last) begin
      writeback_kept[writeback_read_slot] = 1'b0;
    end
  end

  assign memory_idle = (refill_used == '0) && (writeback_used == '0) && (request_count == 4'd0) && (beat_count == 2'd0) &&
                       (drain_held == 3'd0) && (drain_in_flight == 2'd0);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bridge_reset_seen <= 1'b0;
      refill_used <= '0;
      refill_waits <= '0;
      refill_tiles <= '0;
      refill_sets <= '0;
      refill_ways <= '0;
      writeback_used <= '0;
      writeback_tiles <= '0;
      writeback_sets <= '0;
      writeback_ways <= '0;
      refill_write_slot <= '0;
      refill_read_slot <= '0;
      writeback_write_slot <= '0;
      writeback_read_slot <= '0;
      for (int i = 0; i < 8; i++) begin
        write_request[i] <= 1'b0;
        request_tile[i] <= '0;
      end
      request_write_slot <= '0;
      request_read_slot <= '0;
      request_count <= '0;
      writebacks_requested <= '0;
      fill_beat <= '0;
      beat_count <= '0;
      beat_read_slot <= 1'b0;
      beat_write_slot <= 1'b0;
      drain_beat <= '0;
      drain_sent <= '0;
      drain_held <= '0;
      drain_in_flight <= '0;
      drain_write_slot <= '0;
      drain_read_slot <= '0;
      for (int i = 0; i < 2; i++) begin
        drain_bank_late[i] <= '0;
        drain_valid_late[i] <= 1'b0;
      end
    end else begin
      bridge_reset_seen <= bridge_reset;

      // A memory reset ends every refill and write-back in flight, including
      // a request arriving in this cycle, which the lookup side counts as cut.
      if (bridge_cut) begin
        refill_used <= '0;
        writeback_used <= '0;
        refill_write_slot <= '0;
        refill_read_slot <= '0;
        writeback_write_slot <= '0;
        writeback_read_slot <= '0;
        request_write_slot <= '0;
        request_read_slot <= '0;
        request_count <= '0;
        writebacks_requested <= '0;
        fill_beat <= '0;
        beat_count <= '0;
        beat_read_slot <= 1'b0;
        beat_write_slot <= 1'b0;
        drain_beat <= '0;
        drain_sent <= '0;
        drain_held <= '0;
        drain_in_flight <= '0;
        drain_write_slot <= '0;
        drain_read_slot <= '0;
        drain_valid_late[0] <= 1'b0;
        drain_valid_late[1] <= 1'b0;
      end else begin
        // queue pushes, the write-back request first
        if (refill_push) begin
          refill_used[refill_write_slot] <= 1'b1;
          refill_tiles[refill_write_slot] <= refill_tile;
          refill_sets[refill_write_slot] <= refill_set;
          refill_ways[refill_write_slot] <= refill_way;
          refill_waits[refill_write_slot] <= writeback_push && writeback_set == refill_set && writeback_way == refill_way;
          refill_write_slot <= (refill_write_slot == 2'd2) ? 2'd0 : refill_write_slot + 2'd1;
        end
        if (writeback_push) begin
          writeback_used[writeback_write_slot] <= 1'b1;
          writeback_tiles[writeback_write_slot] <= writeback_tile;
          writeback_sets[writeback_write_slot] <= writeback_set;
          writeback_ways[writeback_write_slot] <= writeback_way;
          writeback_write_slot <= (writeback_write_slot == 2'd2) ? 2'd0 : writeback_write_slot + 2'd1;
          write_request[request_write_slot] <= 1'b1;
          request_tile[request_write_slot] <= writeback_tile;
        end
        if (refill_push) begin
          write_request[request_write_slot + 3'(writeback_push)] <= 1'b0;
          request_tile[request_write_slot + 3'(writeback_push)] <= refill_tile;
        end
        request_write_slot <= request_write_slot + 3'(writeback_push) + 3'(refill_push);
        request_count <= request_count + 4'(writeback_push) + 4'(refill_push) - 4'(mreq_valid && mreq_ready);
        if (mreq_valid && mreq_ready) begin
          request_read_slot <= request_read_slot + 3'd1;
        end
        writebacks_requested <= writebacks_requested + 2'(mreq_valid && mreq_ready && mreq_write) - 2'(drain_last);

        // refill beats
        if (beat_push) begin
          beat_write_slot <= !beat_write_slot;
        end
        if (fill_write) begin
          beat_read_slot <= !beat_read_slot;
        end
        beat_count <= beat_count + 2'(beat_push) - 2'(fill_write);
        if (fill_write) begin
          fill_beat <= fill_beat + 4'd1;
          if (fill_beat == 4'd15) begin
            refill_used[refill_read_slot] <= 1'b0;
            refill_read_slot <= (refill_read_slot == 2'd2) ? 2'd0 : refill_read_slot + 2'd1;
          end
        end

        // victim beats
        drain_valid_late[0] <= drain_read;
        drain_bank_late[0] <= drain_bank;
        drain_valid_late[1] <= drain_valid_late[0];
        drain_bank_late[1] <= drain_bank_late[0];
        if (drain_read) begin
          drain_beat <= drain_beat + 5'd1;
        end
        if (drain_capture) begin
          drain_write_slot <= drain_write_slot + 2'd1;
        end
        drain_in_flight <= drain_in_flight + 2'(drain_read) - 2'(drain_capture);
        drain_held <= drain_held + 3'(drain_capture) - 3'(mwdata_valid && mwdata_ready);
        if (mwdata_valid && mwdata_ready) begin
          drain_read_slot <= drain_read_slot + 2'd1;
          drain_sent <= drain_sent + 5'd1;
        end
        if (drain_last) begin
          for (int i = 0; i < 3; i++) begin
            if (refill_used[i] && refill_sets[i] == drain_set && refill_ways[i] == drain_way) begin
              refill_waits[i] <= 1'b0;
            end
          end
          drain_beat <= '0;
          drain_sent <= '0;
          writeback_used[writeback_read_slot] <= 1'b0;
          writeback_read_slot <= (writeback_read_slot == 2'd2) ? 2'd0 : writeback_read_slot + 2'd1;
        end
      end
    end
  end

endmodule
