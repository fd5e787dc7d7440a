// Proof harness for partition_walker and partition_probe_queue.
// The queue and the store writes are driven as the directory drives them, and
// the store read data, keys, heads and result room are free in every cycle.

module walker_harness #(
  parameter int DEPTH = 8,
  parameter int ANY_ADDRESS = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              reserve,
  input  logic              release_slot,
  input  logic              push,
  input  logic              push_marker,
  input  logic [63:0]       push_key,
  input  logic [47:0]       push_payload,
  input  logic [15:0]       push_flags,
  input  logic [12:0]       push_hash,
  input  logic [9:0]        push_head,

  input  logic              store_write_valid,
  input  logic [9:0]        store_write_address,
  input  logic [127:0]      store_write_word,
  input  logic [3:0][127:0] store_read_data,
  input  logic              result_room,

  input  logic              ctrl_clear,
  input  logic              bist_start,
  input  logic              bist_finish,
  input  logic              bist_enable,
  input  logic              bist_write,
  input  logic [7:0]        bist_address,
  input  logic              bist_pattern
);

  // Clear and BIST
  logic bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else if (bist_start) begin
      bist_active <= 1'b1;
    end else if (bist_finish) begin
      bist_active <= 1'b0;
    end
  end

  // Store allocation
  // A BIST ends with a clear, so the count restarts there as well.
  // store_allocated counts the entries allocated up to and including this
  // cycle's write, as the directory registers it beside store_valid.
  logic [10:0] store_count;
  logic [10:0] store_allocated;

  always_ff @(posedge clk) begin
    if (!rst_n || ctrl_clear || (bist_active && bist_finish)) begin
      store_count <= '0;
    end else begin
      store_count <= store_count + 11'(store_write_valid);
    end
  end

  assign store_allocated = store_count + 11'(store_write_valid);

  // Designs under proof
  logic            slot_free;
  logic [2:0]      entry_valid;
  logic [2:0]      entry_marker;
  logic [2:0][9:0] entry_head;
  logic [63:0]     first_key;
  logic [47:0]     first_payload;
  logic [15:0]     first_flags;
  logic [12:0]     first_hash;
  logic            probe_pop;
  logic            queue_busy;

  partition_probe_queue #(
    .DEPTH (DEPTH)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .reserve       (reserve),
    .release_slot  (release_slot),
    .slot_free     (slot_free),
    .push          (push),
    .push_marker   (push_marker),
    .push_key      (push_key),
    .push_payload  (push_payload),
    .push_flags    (push_flags),
    .push_hash     (push_hash),
    .push_head     (push_head),
    .pop           (probe_pop),
    .entry_valid   (entry_valid),
    .entry_marker  (entry_marker),
    .entry_head    (entry_head),
    .first_key     (first_key),
    .first_payload (first_payload),
    .first_flags   (first_flags),
    .first_hash    (first_hash),
    .busy          (queue_busy)
  );

  logic [3:0]        store_enable;
  logic [3:0]        store_write;
  logic [3:0][7:0]   store_address;
  logic [3:0][127:0] store_write_data;
  logic              result_push;
  logic              result_marker;
  logic [127:0]      result_record;
  logic              walker_busy;

  partition_walker u_walker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .entry_valid         (entry_valid),
    .entry_marker        (entry_marker),
    .entry_head          (entry_head),
    .first_key           (first_key),
    .first_payload       (first_payload),
    .first_flags         (first_flags),
    .first_hash          (first_hash),
    .probe_pop           (probe_pop),
    .store_write_valid   (store_write_valid),
    .store_write_address (store_write_address),
    .store_write_word    (store_write_word),
    .store_allocated     (store_allocated),
    .bist_active         (bist_active),
    .bist_enable         (bist_enable),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_pattern        (bist_pattern),
    .store_enable        (store_enable),
    .store_write         (store_write),
    .store_address       (store_address),
    .store_write_data    (store_write_data),
    .store_read_data     (store_read_data),
    .result_room         (result_room),
    .result_push         (result_push),
    .result_marker       (result_marker),
    .result_record       (result_record),
    .busy                (walker_busy)
  );

  // Reservations not yet pushed or released
  logic [4:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(reserve) - 5'(push) - 5'(release_slot);
    end
  end

  // Legal input
  logic initialized = 1'b0;
  logic idle;
  logic traffic;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
  end

  assign idle = !walker_busy && !queue_busy && outstanding == 5'd0;
  assign traffic = reserve || release_slot || push || store_write_valid;

  always_comb begin
    // The partition comes up in reset.
    if (!initialized) begin
      start_in_reset: assume (!rst_n);
    end

    if (rst_n) begin
      // The ingress queue dequeues a probe or marker only while slot_free is
      // high, and never during a clear or BIST.
      if (reserve) begin
        reserve_when_free: assume (slot_free && !bist_active);
      end

      // The update stage finishes one dequeued tuple a cycle, at least one
      // cycle after its reservation, by a push (tag hit or marker) or a
      // release (tag miss).
      if (push || release_slot) begin
        settle_reserved: assume (outstanding != 5'd0 && !(push && release_slot));
      end

      // The allocator hands out entries in order from 0 after every reset and
      // clear, and drops builds once all 1,024 are taken.
      if (store_write_valid) begin
        store_not_full: assume (store_count < 11'd1024 && !bist_active);
        if (ANY_ADDRESS == 0) begin
          store_in_order: assume (store_write_address == store_count[9:0]);
        end
      end

      // The sequencer starts a clear or BIST only once the partition has
      // drained, and one at a time. A BIST moves nothing in or out of the
      // partition, so it also ends idle.
      if (ctrl_clear || bist_start) begin
        command_when_idle: assume (idle && !traffic && !bist_active && !(ctrl_clear && bist_start));
      end
    end
  end

  // Walker triggers
  logic [1:0] head_macro;
  logic       held_probe_valid;
  logic       new_probe_start;
  logic       restart;

  assign head_macro = u_walker.held_target[1:0];
  assign held_probe_valid = u_walker.held_entry_valid && !u_walker.held_entry_marker;
  assign new_probe_start = u_walker.held_go && !u_walker.held_resume && held_probe_valid;
  assign restart = u_walker.held_go && u_walker.held_resume;

  always_comb begin
    if (rst_n) begin
      new_probe_not_blocked: assert (!(new_probe_start && u_walker.must_write[head_macro]));
      held_never_meets_write: assert (!(u_walker.held_go && |u_walker.must_write));
      restart_on_probe: assert (!(restart && !held_probe_valid));
    end
  end

  // Invariants for the induction step
  // The walker's next position in the queue is the read stage's offset, or
  // the held offset when the read stage is empty. It is 0 while the compare
  // stage is empty or holds a word inside a chain, and 1 behind a marker or
  // the last word of a chain, whose entry pops on this edge.
  logic       read_busy;
  logic [1:0] position;
  logic [3:0] next_index;
  logic [3:0] after_next_index;

  assign read_busy = u_walker.read_valid || u_walker.read_marker;
  assign position = read_busy ? u_walker.read_offset : u_walker.held_offset;
  assign next_index = (u_queue.oldest_index[0] == 4'(DEPTH - 1)) ? 4'd0 : u_queue.oldest_index[0] + 4'd1;
  assign after_next_index = (next_index == 4'(DEPTH - 1)) ? 4'd0 : next_index + 4'd1;

  always_comb begin
    if (rst_n) begin
      reservations_match: assert (u_queue.reserved == u_queue.count + outstanding);
      queue_indices_follow: assert (5'(u_queue.oldest_index[0]) < 5'(DEPTH)
                                    && u_queue.oldest_index[1] == next_index
                                    && u_queue.oldest_index[2] == after_next_index);
      if (!u_walker.read_valid && u_walker.held_resume) begin
        held_on_probe: assert (held_probe_valid);
      end
      if (u_walker.compare_valid) begin
        compare_on_oldest: assert (entry_valid[0] && entry_marker[0] == u_walker.compare_marker);
      end
      if (!u_walker.compare_valid) begin
        position_when_empty: assert (position == 2'd0);
      end else if (u_walker.compare_marker || u_walker.compare_last) begin
        position_behind_pop: assert (position == 2'd1);
      end else begin
        position_inside_chain: assert (position == 2'd0 && !u_walker.read_marker
                                       && (u_walker.read_valid || u_walker.held_resume));
      end
    end
  end

  // Cover history
  logic marker_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_ahead <= 1'b0;
    end else if (probe_pop) begin
      marker_ahead <= entry_marker[0];
    end
  end

  // Trigger neighbours
  always_comb begin
    if (rst_n) begin
      new_probe_started: cover (new_probe_start);
      write_register_busy: cover (|u_walker.must_write);
      chain_step_waits: cover (u_walker.read_valid && |(u_walker.chain_target & u_walker.must_write));
      restart_from_held: cover (restart);
      restart_behind_marker: cover (restart && marker_ahead && u_walker.held_offset == 2'd0);
      marker_from_held: cover (u_walker.held_marker_issue);
    end
  end

endmodule
