// Power, clear and BIST sequencer on clk
//
// The sequencer follows ENGINE_ON through a four-phase handshake with the
// regulator. It raises pwr_req only once pwr_good reads low and the minimum off
// time has passed, and it powers down only after the datapath has drained.
// Clear and BIST run between two accepted beats with the input held, while a
// fall of pwr_good with the rail up skips the drain and closes the clamps at once.
// FAULT is held until ENGINE_ON is written 0 after it, which fault_clear marks.
module power_sequencer (
  input  logic       clk,
  input  logic       reset_n,

  // Requests
  input  logic       engine_on,
  input  logic       fault_clear,
  input  logic       power_good,
  input  logic       command_valid,
  input  logic       command_bist,
  output logic       command_taken,

  // Regulator and partitions
  output logic       power_request,
  output logic       clamp,
  output logic       clock_enable,
  output logic       partition_reset_n,
  output logic       partition_clear,
  output logic       partition_bist_start,
  input  logic [7:0] partition_clear_done,
  input  logic [7:0] partition_bist_done,
  input  logic [7:0] partition_bist_fail,
  input  logic [7:0] partition_overflow,

  // Datapath
  output logic       input_enable,
  output logic       discard,
  input  logic       discard_done,
  output logic       close_batch,
  input  logic       batch_open,
  input  logic       datapath_idle,

  // STATUS fields
  output logic       status_on,
  output logic       status_busy,
  output logic       status_fault,
  output logic       status_cut,
  output logic       status_bist_done,
  output logic       status_bist_fail,
  output logic [7:0] status_overflow,
  output logic [7:0] status_bist_fail_part
);

  typedef enum logic [3:0] {
    OFF,
    POWER_REQUEST,
    SETTLE,
    PARTITION_RESET,
    PARTITION_CLEAR,
    ON,
    DRAIN,
    COMMAND_DRAIN,
    COMMAND_WAIT,
    CLAMP
  } state_t;

  // Counts in clk cycles
  localparam logic [7:0] OFF_CYCLES = 8'd64;
  localparam logic [7:0] SETTLE_CYCLES = 8'd32;
  localparam logic [7:0] PARTITION_RESET_CYCLES = 8'd8;
  localparam logic [7:0] CLEAR_CYCLES = 8'd160;
  localparam logic [7:0] IDLE_CYCLES = 8'd8;

  state_t     state;
  state_t     state_next;
  logic [7:0] delay_count;
  logic [7:0] delay_count_next;
  logic       delay_done;

  logic [7:0] clear_done_last;
  logic [7:0] bist_done_last;
  logic [7:0] bist_fail_last;
  logic [7:0] overflow_last;
  logic       idle_last;

  logic       on_now;
  logic       on_next;
  logic       rail_up;
  logic       rail_lost;
  logic       drain_state;
  logic       drained;
  logic       command_start;
  logic       command_is_bist;
  logic [7:0] done_now;
  logic       done_all;
  logic [7:0] done_seen_low;
  logic       command_complete;
  logic       cut_decision;

  logic       fault;
  logic       cut;
  logic       cut_next;
  logic       close_needed;
  logic       bist_done;
  logic [7:0] bist_fail_part;
  logic [7:0] overflow;

  // Partition status and idle, one flop from the stations
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_done_last <= 8'd0;
      bist_done_last <= 8'd0;
      bist_fail_last <= 8'd0;
      overflow_last <= 8'd0;
      idle_last <= 1'b0;
    end else begin
      clear_done_last <= partition_clear_done;
      bist_done_last <= partition_bist_done;
      bist_fail_last <= partition_bist_fail;
      overflow_last <= partition_overflow;
      idle_last <= datapath_idle;
    end
  end

  // State groups
  assign on_now = state == ON || state == DRAIN || state == COMMAND_DRAIN || state == COMMAND_WAIT;
  assign on_next = state_next == ON || state_next == DRAIN || state_next == COMMAND_DRAIN || state_next == COMMAND_WAIT;
  assign rail_up = on_now || state == SETTLE || state == PARTITION_RESET || state == PARTITION_CLEAR || state == CLAMP;
  assign rail_lost = rail_up && !power_good;
  assign drain_state = state == DRAIN || state == COMMAND_DRAIN;
  assign delay_done = delay_count == 8'd0;

  // Idle must hold for IDLE_CYCLES in a row, because a beat taken in the last
  // enabled cycle reaches datapath_idle a few cycles late.
  assign drained = idle_last && delay_done;

  // Every partition must drop its done bit and raise it again
  assign done_now = command_is_bist ? bist_done_last : clear_done_last;
  assign done_all = &done_now;
  assign command_complete = &done_seen_low && done_all;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (engine_on && !fault && !power_good && delay_done) begin
          state_next = POWER_REQUEST;
        end
      end
      POWER_REQUEST: begin
        if (!engine_on) begin
          state_next = OFF;
        end else if (power_good) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (rail_lost) begin
          state_next = CLAMP;
        end else if (delay_done) begin
          state_next = PARTITION_RESET;
        end
      end
      PARTITION_RESET: begin
        if (rail_lost) begin
          state_next = CLAMP;
        end else if (delay_done) begin
          state_next = PARTITION_CLEAR;
        end
      end
      PARTITION_CLEAR: begin
        if (rail_lost) begin
          state_next = CLAMP;
        end else if (delay_done) begin
          state_next = ON;
        end
      end
      ON: begin
        if (rail_lost) begin
          state_next = CLAMP;
        end else if (!engine_on) begin
          state_next = DRAIN;
        end else if (command_valid) begin
          state_next = COMMAND_DRAIN;
        end
      end
      DRAIN: begin
        if (rail_lost || drained) begin
          state_next = CLAMP;
        end
      end
      COMMAND_DRAIN: begin
        if (rail_lost) begin
          state_next = CLAMP;
        end else if (drained) begin
          state_next = COMMAND_WAIT;
        end
      end
      COMMAND_WAIT: begin
        if (rail_lost) begin
          state_next = CLAMP;
        end else if (command_complete) begin
          state_next = ON;
        end
      end
      CLAMP: begin
        state_next = OFF;
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  // Delay counter, loaded on entry to each timed state
  always_comb begin
    delay_count_next = delay_done ? 8'd0 : delay_count - 8'd1;
    if (state_next != state) begin
      case (state_next)
        OFF:             delay_count_next = OFF_CYCLES - 8'd1;
        SETTLE:          delay_count_next = SETTLE_CYCLES - 8'd1;
        PARTITION_RESET: delay_count_next = PARTITION_RESET_CYCLES - 8'd1;
        PARTITION_CLEAR: delay_count_next = CLEAR_CYCLES - 8'd1;
        DRAIN:           delay_count_next = IDLE_CYCLES - 8'd1;
        COMMAND_DRAIN:   delay_count_next = IDLE_CYCLES - 8'd1;
        default:         delay_count_next = delay_count;
      endcase
    end else if (drain_state && !idle_last) begin
      delay_count_next = IDLE_CYCLES - 8'd1;
    end
  end

  // A command is taken in ON and dropped in any state with the clamps closed.
  // During a drain or another command it waits.
  assign command_start = state == COMMAND_DRAIN && state_next == COMMAND_WAIT;
  assign command_taken = command_valid && ((state == ON && state_next == COMMAND_DRAIN) || !on_now);

  // Cut batch. A beat taken at the edge that leaves ON reaches batch_open and
  // discard_done one cycle later, so the batch is judged in CLAMP, with the input
  // closed, and a discard that ended at that edge still clears CUT.
  assign cut_decision = state == CLAMP;

  always_comb begin
    cut_next = cut;
    if (discard_done) begin
      cut_next = 1'b0;
    end
    if (cut_decision && batch_open && !cut) begin
      cut_next = 1'b1;
    end
  end

  // State, counter and outputs, all loaded from the next state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= OFF;
      delay_count <= OFF_CYCLES - 8'd1;
      power_request <= 1'b0;
      clamp <= 1'b1;
      clock_enable <= 1'b0;
      partition_reset_n <= 1'b0;
      input_enable <= 1'b0;
      discard <= 1'b0;
      close_batch <= 1'b0;
      partition_clear <= 1'b0;
      partition_bist_start <= 1'b0;
    end else begin
      state <= state_next;
      delay_count <= delay_count_next;
      power_request <= state_next != OFF;
      clamp <= !on_next;
      clock_enable <= on_next || state_next == PARTITION_RESET || state_next == PARTITION_CLEAR;
      // CLAMP keeps the partition reset as it was, so a fault in SETTLE or
      // PARTITION_RESET never lets it go
      partition_reset_n <= on_next || state_next == PARTITION_CLEAR || (state_next == CLAMP && partition_reset_n);
      input_enable <= state_next == ON;
      discard <= state_next == ON && cut_next;
      close_batch <= state == PARTITION_CLEAR && state_next == ON && close_needed;
      partition_clear <= command_start && !command_is_bist;
      partition_bist_start <= command_start && command_is_bist;
    end
  end

  // Command kind and done tracking
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_is_bist <= 1'b0;
      done_seen_low <= 8'd0;
    end else begin
      if (state == ON && state_next == COMMAND_DRAIN) begin
        command_is_bist <= command_bist;
      end

      if (command_start) begin
        done_seen_low <= 8'd0;
      end else if (state == COMMAND_WAIT) begin
        done_seen_low <= done_seen_low | ~done_now;
      end
    end
  end

  // FAULT, CUT and the close beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fault <= 1'b0;
      cut <= 1'b0;
      close_needed <= 1'b0;
    end else begin
      if (rail_lost) begin
        fault <= 1'b1;
      end else if (fault_clear) begin
        fault <= 1'b0;
      end

      cut <= cut_next;

      if (cut_decision && batch_open && !cut) begin
        close_needed <= 1'b1;
      end else if (state == PARTITION_CLEAR && state_next == ON) begin
        close_needed <= 1'b0;
      end
    end
  end

  // BIST result and overflow
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_done <= 1'b0;
      bist_fail_part <= 8'd0;
      overflow <= 8'd0;
    end else begin
      if (command_start && command_is_bist) begin
        bist_done <= 1'b0;
        bist_fail_part <= 8'd0;
      end else if (state == COMMAND_WAIT && command_complete && command_is_bist) begin
        bist_done <= 1'b1;
        bist_fail_part <= bist_fail_last;
      end

      // The partitions hold their own overflow bits, and this copy keeps them
      // readable while the rail is off.
      if ((state == OFF && state_next == POWER_REQUEST) || (state == COMMAND_WAIT && command_complete)) begin
        overflow <= 8'd0;
      end else if (state == ON || drain_state) begin
        overflow <= overflow | overflow_last;
      end
    end
  end

  assign status_on = !clamp;
  assign status_busy = (state != OFF && state != ON) || (state == OFF && engine_on && !fault);
  assign status_fault = fault;
  assign status_cut = cut;
  assign status_bist_done = bist_done;
  assign status_bist_fail = |bist_fail_part;
  assign status_overflow = overflow;
  assign status_bist_fail_part = bist_fail_part;

endmodule
