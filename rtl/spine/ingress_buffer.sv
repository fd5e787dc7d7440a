// Skid buffer on s_axis, with the discard of a cut batch and the batch-open flag.
// The main register is the head seen by the hash pipeline and the skid register
// takes the beat that arrives while the head is held, so s_axis_tready is a flop.
// Beats are dropped here while discard is set, up to and including the next tlast
// beat, and the batch-open flag follows every accepted beat, dropped or kept.
// The ready flop is cleared as soon as rst_n falls and gated with
// input_enable, so no beat moves in reset or once the sequencer has left ON.
module ingress_buffer (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            port_reset_n,
  input  logic                                            scan_en,
  input  logic                                            partition_reset_n,

  input  logic                                            input_enable,
  input  logic                                            discard,
  output logic                                            discard_done,
  output logic                                            batch_open,

  input  logic                                            s_axis_tvalid,
  output logic                                            s_axis_tready,
  input  logic [join_pkg::LANES*join_pkg::TUPLE_BITS-1:0] s_axis_tdata,
  input  logic [join_pkg::LANES*16-1:0]                   s_axis_tkeep,
  input  logic                                            s_axis_tlast,

  output logic                                            head_valid,
  output logic [join_pkg::LANES*join_pkg::TUPLE_BITS-1:0] head_data,
  output logic [join_pkg::LANES-1:0]                      head_lanes,
  output logic                                            head_last,
  input  logic                                            head_pop,

  output logic                                            empty
);

  localparam int LANES = join_pkg::LANES;
  localparam int DATA_BITS = LANES * join_pkg::TUPLE_BITS;

  logic                 link_reset_n;
  logic                 flush;

  logic [LANES-1:0]     in_lanes;
  logic                 accept;
  logic                 drop;
  logic                 write;
  logic                 discard_finished;

  logic                 skid_valid;
  logic [DATA_BITS-1:0] skid_data;
  logic [LANES-1:0]     skid_lanes;
  logic                 skid_last;

  logic                 ready;
  logic                 pop;
  logic                 head_free;
  logic                 skid_load;
  logic                 skid_valid_next;
  logic                 head_clk;
  logic                 skid_clk;

  // Link reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_reset_n <= 1'b0;
    end else begin
      link_reset_n <= partition_reset_n;
    end
  end

  assign flush = !rst_n || !link_reset_n;

  // Lane occupancy from tkeep
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign in_lanes[i] = &s_axis_tkeep[16*i+15:16*i];
  end

  // Intake and discard
  assign accept = s_axis_tvalid && s_axis_tready;
  assign drop = discard && !discard_finished;
  assign write = accept && !drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_finished <= 1'b0;
      discard_done <= 1'b0;
      batch_open <= 1'b0;
    end else begin
      discard_done <= accept && drop && s_axis_tlast;
      if (!discard) begin
        discard_finished <= 1'b0;
      end else if (accept && drop && s_axis_tlast) begin
        discard_finished <= 1'b1;
      end
      if (accept) begin
        batch_open <= !s_axis_tlast;
      end
    end
  end

  // Head and skid control
  assign pop = head_pop && head_valid;
  assign head_free = !head_valid || pop;
  assign skid_load = write && !head_free;
  assign skid_valid_next = skid_valid ? !pop : skid_load;

  always_ff @(posedge clk) begin
    if (flush) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || write;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // Ready
  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      ready <= 1'b0;
    end else if (flush) begin
      ready <= 1'b0;
    end else begin
      ready <= input_enable && !skid_valid_next;
    end
  end

  assign s_axis_tready = ready && input_enable;

  // The head register loads whenever it is free, so its gate sees flops only
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_free),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : s_axis_tdata;
    head_lanes <= skid_valid ? skid_lanes : in_lanes;
    head_last <= skid_valid ? skid_last : s_axis_tlast;
  end

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_lanes <= in_lanes;
    skid_last <= s_axis_tlast;
  end

  assign empty = !head_valid && !skid_valid;

endmodule
