// Packs the two result lanes into m_axis beats.
// Each lane ends in a two-entry buffer whose ready is a flop. A beat takes the
// record at the head of each lane, so lane 0 fills record 0 and lane 1 record 1.
// A lane marker stands for the four partitions of its row: it is held in a flag
// that stops its lane, and once both flags are set a beat with tlast and no
// records goes out. The close beat after a cut batch is sent the same way.
module egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_reset_n,
  input  logic         scan_en,
  input  logic         partition_reset_n,

  input  logic         close_batch,

  input  logic         north_valid,
  input  logic         north_marker,
  input  logic [127:0] north_data,
  output logic         north_ready,

  input  logic         south_valid,
  input  logic         south_marker,
  input  logic [127:0] south_data,
  output logic         south_ready,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  output logic [1:0]   count_records,
  output logic         count_batch,

  output logic         idle
);

  logic               link_reset_n;
  logic               link_active;

  logic [1:0]         lane_ready;
  logic [1:0]         head_valid;
  logic [1:0]         head_marker;
  logic [1:0][127:0]  head_data;
  logic [1:0]         head_pop;
  logic [1:0]         buffer_room_next;
  logic [1:0]         unused_full;

  logic [1:0]         marker_seen;
  logic [1:0]         marker_arrival;
  logic               close_pending;
  logic               slot_free;
  logic               send_close;
  logic               send_last;
  logic [1:0]         takeable;
  logic [1:0]         take;
  logic               send_records;

  logic               out_clk;

  // Link reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_reset_n <= 1'b0;
    end else begin
      link_reset_n <= partition_reset_n;
    end
  end

  assign link_active = rst_n && link_reset_n;

  // Lane buffers, index 0 north and 1 south
  assign north_ready = lane_ready[0];
  assign south_ready = lane_ready[1];

  lane_buffer #(
    .WIDTH(128)
  ) u_buffer_north (
    .clk         (clk),
    .reset_n     (link_active),
    .scan_en     (scan_en),
    .write       (north_valid && lane_ready[0]),
    .write_marker(north_marker),
    .write_data  (north_data),
    .read        (head_pop[0]),
    .head_valid  (head_valid[0]),
    .head_marker (head_marker[0]),
    .head_data   (head_data[0]),
    .full        (unused_full[0]),
    .room_next   (buffer_room_next[0])
  );

  lane_buffer #(
    .WIDTH(128)
  ) u_buffer_south (
    .clk         (clk),
    .reset_n     (link_active),
    .scan_en     (scan_en),
    .write       (south_valid && lane_ready[1]),
    .write_marker(south_marker),
    .write_data  (south_data),
    .read        (head_pop[1]),
    .head_valid  (head_valid[1]),
    .head_marker (head_marker[1]),
    .head_data   (head_data[1]),
    .full        (unused_full[1]),
    .room_next   (buffer_room_next[1])
  );

  always_ff @(posedge clk) begin
    if (!link_active) begin
      lane_ready <= 2'b00;
    end else begin
      lane_ready <= buffer_room_next;
    end
  end

  // Beat choice
  assign slot_free = !m_axis_tvalid || m_axis_tready;
  assign send_close = slot_free && close_pending;
  assign send_last = slot_free && !close_pending && marker_seen == 2'b11;
  assign marker_arrival = head_valid & head_marker & ~marker_seen;
  assign takeable = {2{!close_pending}} & head_valid & ~head_marker & ~marker_seen;
  assign take = takeable & {2{slot_free}};
  assign send_records = take != 2'b00;
  assign head_pop = take | marker_arrival;

  always_ff @(posedge clk) begin
    if (!link_active) begin
      marker_seen <= 2'b00;
      close_pending <= 1'b0;
    end else begin
      if (send_last) begin
        marker_seen <= 2'b00;
      end else begin
        marker_seen <= marker_seen | marker_arrival;
      end
      if (close_batch) begin
        close_pending <= 1'b1;
      end else if (send_close) begin
        close_pending <= 1'b0;
      end
    end
  end

  // Output register, kept through a link reset until the beat is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tkeep <= '0;
    end else if (slot_free) begin
      m_axis_tlast <= send_close || send_last;
      m_axis_tkeep <= {{16{takeable[1]}}, {16{takeable[0]}}};
    end
  end

  // tvalid is cleared as soon as rst_n falls, so no beat moves in reset
  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (slot_free) begin
      m_axis_tvalid <= link_active && (send_close || send_last || send_records);
    end
  end

  // Absent records go out as zeros. The data needs no reset, because tvalid is
  // low in reset, which keeps the slot free and loads zeros. The data loads only
  // with a free slot, so its selects use takeable and keep tready off the data.
  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (slot_free),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_tdata[127:0] <= takeable[0] ? head_data[0] : 128'd0;
    m_axis_tdata[255:128] <= takeable[1] ? head_data[1] : 128'd0;
  end

  // Statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_records <= 2'd0;
      count_batch <= 1'b0;
    end else begin
      count_records <= (m_axis_tvalid && m_axis_tready) ? 2'(m_axis_tkeep[0]) + 2'(m_axis_tkeep[16]) : 2'd0;
      count_batch <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

  assign idle = !m_axis_tvalid && head_valid == 2'b00 && marker_seen == 2'b00 && !close_pending;

endmodule
