// Hash-join engine: spine datapath, control and eight join partitions
module join_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         pwr_req,
  input  logic         pwr_good,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int STATIONS = 4;

  logic         engine_clk;
  logic         apb_clk;
  logic         clk_rst_n;
  logic         port_rst_n;

  // Control outputs
  logic         partition_clamp;
  logic         partition_clock_enable;
  logic         partition_reset_n;
  logic         partition_clear;
  logic         partition_bist_start;
  logic [7:0]   partition_clear_done;
  logic [7:0]   partition_bist_done;
  logic [7:0]   partition_bist_fail;
  logic [7:0]   partition_overflow;
  logic         input_enable;
  logic         discard;
  logic         discard_done;
  logic         close_batch;
  logic         batch_open;
  logic         datapath_idle;
  logic [2:0]   count_tuples;
  logic [1:0]   count_records;
  logic         count_batch;

  // Ingress to dispatch
  logic         head_valid;
  logic [511:0] head_data;
  logic [3:0]   head_lanes;
  logic         head_last;
  logic         head_pop;
  logic         ingress_empty;
  logic         second_valid;
  logic [23:0]  second_need;
  logic [511:0] second_data;
  logic [3:0]   second_lanes;
  logic         second_last;
  logic [79:0]  second_hash;
  logic         hash_empty;
  logic         dispatch_take;
  logic         dispatch_empty;

  // Lane bus, index k enters station k
  logic [511:0] lane_data [STATIONS+1];
  logic [67:0]  lane_hash [STATIONS+1];
  logic [11:0]  lane_dest [STATIONS+1];
  logic [3:0]   lane_valid [STATIONS+1];
  logic         lane_marker [STATIONS+1];

  // Partition control, index k enters station k
  logic         chain_reset_n [STATIONS+1];
  logic         chain_clear [STATIONS+1];
  logic         chain_bist_start [STATIONS+1];

  // Credit return, index k leaves station k
  logic [7:0]   credit_chain [STATIONS+1];

  // Result lanes, index k leaves station k
  logic         north_valid [STATIONS+1];
  logic         north_marker [STATIONS+1];
  logic [127:0] north_data [STATIONS+1];
  logic         north_ready [STATIONS+1];
  logic         south_valid [STATIONS+1];
  logic         south_marker [STATIONS+1];
  logic [127:0] south_data [STATIONS+1];
  logic         south_ready [STATIONS+1];
  logic         egress_idle;
  logic [3:0]   station_idle;

  // Partition pins
  logic [7:0]   partition_clk;
  logic [7:0]   partition_rst_n;
  logic [3:0]   tuple_valid [8];
  logic         tuple_marker [STATIONS];
  logic [511:0] tuple_data [STATIONS];
  logic [67:0]  tuple_hash [STATIONS];
  logic [7:0]   tuple_credit;
  logic [7:0]   result_valid;
  logic [7:0]   result_marker;
  logic [127:0] result_data [8];
  logic [7:0]   result_credit;
  logic         ctrl_clear [STATIONS];
  logic         ctrl_bist_start [STATIONS];
  logic [7:0]   status_idle;
  logic [7:0]   status_bist_done;
  logic [7:0]   status_bist_fail;
  logic [7:0]   status_overflow;
  logic [7:0]   status_clear_done;
  logic [1:0]   partition_scan_out [8];

  // Test clock muxes at the clock roots
  clock_mux u_clk_mux (
    .clk_a  (clk),
    .clk_b  (scan_clk),
    .select (scan_mode),
    .clk_out(engine_clk)
  );

  clock_mux u_pclk_mux (
    .clk_a  (pclk),
    .clk_b  (scan_clk),
    .select (scan_mode),
    .clk_out(apb_clk)
  );

  // Register file, crossings and sequencer
  engine_control u_control (
    .clk                   (engine_clk),
    .pclk                  (apb_clk),
    .rst_n                 (rst_n),
    .presetn               (presetn),
    .scan_mode             (scan_mode),
    .clk_rst_n             (clk_rst_n),
    .port_rst_n            (port_rst_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .pwr_req               (pwr_req),
    .pwr_good              (pwr_good),
    .partition_clamp       (partition_clamp),
    .partition_clock_enable(partition_clock_enable),
    .partition_reset_n     (partition_reset_n),
    .partition_clear       (partition_clear),
    .partition_bist_start  (partition_bist_start),
    .partition_clear_done  (partition_clear_done),
    .partition_bist_done   (partition_bist_done),
    .partition_bist_fail   (partition_bist_fail),
    .partition_overflow    (partition_overflow),
    .input_enable          (input_enable),
    .discard               (discard),
    .discard_done          (discard_done),
    .close_batch           (close_batch),
    .batch_open            (batch_open),
    .datapath_idle         (datapath_idle),
    .count_tuples          (count_tuples),
    .count_records         (count_records),
    .count_batch           (count_batch)
  );

  // West end: ingress, hash and dispatch
  ingress_buffer u_ingress (
    .clk              (engine_clk),
    .rst_n            (clk_rst_n),
    .port_reset_n     (port_rst_n),
    .scan_en          (scan_en),
    .partition_reset_n(partition_reset_n),
    .input_enable     (input_enable),
    .discard          (discard),
    .discard_done     (discard_done),
    .batch_open       (batch_open),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_lanes       (head_lanes),
    .head_last        (head_last),
    .head_pop         (head_pop),
    .empty            (ingress_empty)
  );

  hash_pipeline u_hash (
    .clk              (engine_clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .partition_reset_n(partition_reset_n),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_lanes       (head_lanes),
    .head_last        (head_last),
    .head_pop         (head_pop),
    .dispatch_take    (dispatch_take),
    .second_valid     (second_valid),
    .second_need      (second_need),
    .second_data      (second_data),
    .second_lanes     (second_lanes),
    .second_last      (second_last),
    .second_hash      (second_hash),
    .empty            (hash_empty)
  );

  dispatch u_dispatch (
    .clk              (engine_clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .partition_reset_n(partition_reset_n),
    .second_valid     (second_valid),
    .second_need      (second_need),
    .second_data      (second_data),
    .second_lanes     (second_lanes),
    .second_last      (second_last),
    .second_hash      (second_hash),
    .take             (dispatch_take),
    .credit_return    (credit_chain[0]),
    .lane_data        (lane_data[0]),
    .lane_hash        (lane_hash[0]),
    .lane_dest        (lane_dest[0]),
    .lane_valid       (lane_valid[0]),
    .lane_marker      (lane_marker[0]),
    .count_tuples     (count_tuples),
    .empty            (dispatch_empty)
  );

  assign chain_reset_n[0] = partition_reset_n;
  assign chain_clear[0] = partition_clear;
  assign chain_bist_start[0] = partition_bist_start;

  // Nothing enters the east end of the return paths
  assign credit_chain[STATIONS] = '0;
  assign north_valid[STATIONS] = 1'b0;
  assign north_marker[STATIONS] = 1'b0;
  assign north_data[STATIONS] = '0;
  assign south_valid[STATIONS] = 1'b0;
  assign south_marker[STATIONS] = 1'b0;
  assign south_data[STATIONS] = '0;

  // Stations, west to east
  for (genvar k = 0; k < STATIONS; k++) begin : g_station
    station #(
      .INDEX(k)
    ) u_station (
      .clk                   (engine_clk),
      .rst_n                 (clk_rst_n),
      .scan_mode             (scan_mode),
      .scan_en               (scan_en),
      .partition_clamp       (partition_clamp),
      .partition_clock_enable(partition_clock_enable),
      .partition_reset_n     (chain_reset_n[k]),
      .partition_clear       (chain_clear[k]),
      .partition_bist_start  (chain_bist_start[k]),
      .next_reset_n          (chain_reset_n[k+1]),
      .next_clear            (chain_clear[k+1]),
      .next_bist_start       (chain_bist_start[k+1]),
      .lane_in_data          (lane_data[k]),
      .lane_in_hash          (lane_hash[k]),
      .lane_in_dest          (lane_dest[k]),
      .lane_in_valid         (lane_valid[k]),
      .lane_in_marker        (lane_marker[k]),
      .lane_out_data         (lane_data[k+1]),
      .lane_out_hash         (lane_hash[k+1]),
      .lane_out_dest         (lane_dest[k+1]),
      .lane_out_valid        (lane_valid[k+1]),
      .lane_out_marker       (lane_marker[k+1]),
      .credit_in             (credit_chain[k+1]),
      .credit_out            (credit_chain[k]),
      .north_up_valid        (north_valid[k+1]),
      .north_up_marker       (north_marker[k+1]),
      .north_up_data         (north_data[k+1]),
      .north_up_ready        (north_ready[k+1]),
      .north_down_valid      (north_valid[k]),
      .north_down_marker     (north_marker[k]),
      .north_down_data       (north_data[k]),
      .north_down_ready      (north_ready[k]),
      .south_up_valid        (south_valid[k+1]),
      .south_up_marker       (south_marker[k+1]),
      .south_up_data         (south_data[k+1]),
      .south_up_ready        (south_ready[k+1]),
      .south_down_valid      (south_valid[k]),
      .south_down_marker     (south_marker[k]),
      .south_down_data       (south_data[k]),
      .south_down_ready      (south_ready[k]),
      .status_clear_done     ({partition_clear_done[k+4], partition_clear_done[k]}),
      .status_bist_done      ({partition_bist_done[k+4], partition_bist_done[k]}),
      .status_bist_fail      ({partition_bist_fail[k+4], partition_bist_fail[k]}),
      .status_overflow       ({partition_overflow[k+4], partition_overflow[k]}),
      .idle                  (station_idle[k]),
      .part_clk              ({partition_clk[k+4], partition_clk[k]}),
      .part_rst_n            ({partition_rst_n[k+4], partition_rst_n[k]}),
      .part_tuple_valid      ({tuple_valid[k+4], tuple_valid[k]}),
      .part_tuple_marker     (tuple_marker[k]),
      .part_tuple_data       (tuple_data[k]),
      .part_tuple_hash       (tuple_hash[k]),
      .part_tuple_credit     ({tuple_credit[k+4], tuple_credit[k]}),
      .part_result_valid     ({result_valid[k+4], result_valid[k]}),
      .part_result_marker    ({result_marker[k+4], result_marker[k]}),
      .part_result_data      ({result_data[k+4], result_data[k]}),
      .part_result_credit    ({result_credit[k+4], result_credit[k]}),
      .part_ctrl_clear       (ctrl_clear[k]),
      .part_ctrl_bist_start  (ctrl_bist_start[k]),
      .part_status_idle      ({status_idle[k+4], status_idle[k]}),
      .part_status_bist_done ({status_bist_done[k+4], status_bist_done[k]}),
      .part_status_bist_fail ({status_bist_fail[k+4], status_bist_fail[k]}),
      .part_status_overflow  ({status_overflow[k+4], status_overflow[k]}),
      .part_status_clear_done({status_clear_done[k+4], status_clear_done[k]}),
      .part_scan_out         ({partition_scan_out[k+4], partition_scan_out[k]}),
      .scan_out              ({scan_out[2*k+9:2*k+8], scan_out[2*k+1:2*k]})
    );
  end

  // West end: egress and drain detection
  egress u_egress (
    .clk              (engine_clk),
    .rst_n            (clk_rst_n),
    .port_reset_n     (port_rst_n),
    .scan_en          (scan_en),
    .partition_reset_n(partition_reset_n),
    .close_batch      (close_batch),
    .north_valid      (north_valid[0]),
    .north_marker     (north_marker[0]),
    .north_data       (north_data[0]),
    .north_ready      (north_ready[0]),
    .south_valid      (south_valid[0]),
    .south_marker     (south_marker[0]),
    .south_data       (south_data[0]),
    .south_ready      (south_ready[0]),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .count_records    (count_records),
    .count_batch      (count_batch),
    .idle             (egress_idle)
  );

  idle_monitor u_idle (
    .clk           (engine_clk),
    .rst_n         (clk_rst_n),
    .ingress_empty (ingress_empty),
    .hash_empty    (hash_empty),
    .dispatch_empty(dispatch_empty),
    .station_idle  (station_idle),
    .egress_idle   (egress_idle),
    .datapath_idle (datapath_idle)
  );

  // Partitions: 0 to 3 in the south row and 4 to 7 in the north row, west to east
  join_partition u_partition_0 (
    .clk              (partition_clk[0]),
    .rst_n            (partition_rst_n[0]),
    .tuple_valid      (tuple_valid[0]),
    .tuple_marker     (tuple_marker[0]),
    .tuple_data       (tuple_data[0]),
    .tuple_hash       (tuple_hash[0]),
    .tuple_credit     (tuple_credit[0]),
    .result_valid     (result_valid[0]),
    .result_marker    (result_marker[0]),
    .result_data      (result_data[0]),
    .result_credit    (result_credit[0]),
    .ctrl_clear       (ctrl_clear[0]),
    .ctrl_bist_start  (ctrl_bist_start[0]),
    .status_idle      (status_idle[0]),
    .status_bist_done (status_bist_done[0]),
    .status_bist_fail (status_bist_fail[0]),
    .status_overflow  (status_overflow[0]),
    .status_clear_done(status_clear_done[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (partition_scan_out[0])
  );

  join_partition u_partition_1 (
    .clk              (partition_clk[1]),
    .rst_n            (partition_rst_n[1]),
    .tuple_valid      (tuple_valid[1]),
    .tuple_marker     (tuple_marker[1]),
    .tuple_data       (tuple_data[1]),
    .tuple_hash       (tuple_hash[1]),
    .tuple_credit     (tuple_credit[1]),
    .result_valid     (result_valid[1]),
    .result_marker    (result_marker[1]),
    .result_data      (result_data[1]),
    .result_credit    (result_credit[1]),
    .ctrl_clear       (ctrl_clear[1]),
    .ctrl_bist_start  (ctrl_bist_start[1]),
    .status_idle      (status_idle[1]),
    .status_bist_done (status_bist_done[1]),
    .status_bist_fail (status_bist_fail[1]),
    .status_overflow  (status_overflow[1]),
    .status_clear_done(status_clear_done[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (partition_scan_out[1])
  );

  join_partition u_partition_2 (
    .clk              (partition_clk[2]),
    .rst_n            (partition_rst_n[2]),
    .tuple_valid      (tuple_valid[2]),
    .tuple_marker     (tuple_marker[2]),
    .tuple_data       (tuple_data[2]),
    .tuple_hash       (tuple_hash[2]),
    .tuple_credit     (tuple_credit[2]),
    .result_valid     (result_valid[2]),
    .result_marker    (result_marker[2]),
    .result_data      (result_data[2]),
    .result_credit    (result_credit[2]),
    .ctrl_clear       (ctrl_clear[2]),
    .ctrl_bist_start  (ctrl_bist_start[2]),
    .status_idle      (status_idle[2]),
    .status_bist_done (status_bist_done[2]),
    .status_bist_fail (status_bist_fail[2]),
    .status_overflow  (status_overflow[2]),
    .status_clear_done(status_clear_done[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (partition_scan_out[2])
  );

  join_partition u_partition_3 (
    .clk              (partition_clk[3]),
    .rst_n            (partition_rst_n[3]),
    .tuple_valid      (tuple_valid[3]),
    .tuple_marker     (tuple_marker[3]),
    .tuple_data       (tuple_data[3]),
    .tuple_hash       (tuple_hash[3]),
    .tuple_credit     (tuple_credit[3]),
    .result_valid     (result_valid[3]),
    .result_marker    (result_marker[3]),
    .result_data      (result_data[3]),
    .result_credit    (result_credit[3]),
    .ctrl_clear       (ctrl_clear[3]),
    .ctrl_bist_start  (ctrl_bist_start[3]),
    .status_idle      (status_idle[3]),
    .status_bist_done (status_bist_done[3]),
    .status_bist_fail (status_bist_fail[3]),
    .status_overflow  (status_overflow[3]),
    .status_clear_done(status_clear_done[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (partition_scan_out[3])
  );

  join_partition u_partition_4 (
    .clk              (partition_clk[4]),
    .rst_n            (partition_rst_n[4]),
    .tuple_valid      (tuple_valid[4]),
    .tuple_marker     (tuple_marker[0]),
    .tuple_data       (tuple_data[0]),
    .tuple_hash       (tuple_hash[0]),
    .tuple_credit     (tuple_credit[4]),
    .result_valid     (result_valid[4]),
    .result_marker    (result_marker[4]),
    .result_data      (result_data[4]),
    .result_credit    (result_credit[4]),
    .ctrl_clear       (ctrl_clear[0]),
    .ctrl_bist_start  (ctrl_bist_start[0]),
    .status_idle      (status_idle[4]),
    .status_bist_done (status_bist_done[4]),
    .status_bist_fail (status_bist_fail[4]),
    .status_overflow  (status_overflow[4]),
    .status_clear_done(status_clear_done[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (partition_scan_out[4])
  );

  join_partition u_partition_5 (
    .clk              (partition_clk[5]),
    .rst_n            (partition_rst_n[5]),
    .tuple_valid      (tuple_valid[5]),
    .tuple_marker     (tuple_marker[1]),
    .tuple_data       (tuple_data[1]),
    .tuple_hash       (tuple_hash[1]),
    .tuple_credit     (tuple_credit[5]),
    .result_valid     (result_valid[5]),
    .result_marker    (result_marker[5]),
    .result_data      (result_data[5]),
    .result_credit    (result_credit[5]),
    .ctrl_clear       (ctrl_clear[1]),
    .ctrl_bist_start  (ctrl_bist_start[1]),
    .status_idle      (status_idle[5]),
    .status_bist_done (status_bist_done[5]),
    .status_bist_fail (status_bist_fail[5]),
    .status_overflow  (status_overflow[5]),
    .status_clear_done(status_clear_done[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (partition_scan_out[5])
  );

  join_partition u_partition_6 (
    .clk              (partition_clk[6]),
    .rst_n            (partition_rst_n[6]),
    .tuple_valid      (tuple_valid[6]),
    .tuple_marker     (tuple_marker[2]),
    .tuple_data       (tuple_data[2]),
    .tuple_hash       (tuple_hash[2]),
    .tuple_credit     (tuple_credit[6]),
    .result_valid     (result_valid[6]),
    .result_marker    (result_marker[6]),
    .result_data      (result_data[6]),
    .result_credit    (result_credit[6]),
    .ctrl_clear       (ctrl_clear[2]),
    .ctrl_bist_start  (ctrl_bist_start[2]),
    .status_idle      (status_idle[6]),
    .status_bist_done (status_bist_done[6]),
    .status_bist_fail (status_bist_fail[6]),
    .status_overflow  (status_overflow[6]),
    .status_clear_done(status_clear_done[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (partition_scan_out[6])
  );

  join_partition u_partition_7 (
    .clk              (partition_clk[7]),
    .rst_n            (partition_rst_n[7]),
    .tuple_valid      (tuple_valid[7]),
    .tuple_marker     (tuple_marker[3]),
    .tuple_data       (tuple_data[3]),
    .tuple_hash       (tuple_hash[3]),
    .tuple_credit     (tuple_credit[7]),
    .result_valid     (result_valid[7]),
    .result_marker    (result_marker[7]),
    .result_data      (result_data[7]),
    .result_credit    (result_credit[7]),
    .ctrl_clear       (ctrl_clear[3]),
    .ctrl_bist_start  (ctrl_bist_start[3]),
    .status_idle      (status_idle[7]),
    .status_bist_done (status_bist_done[7]),
    .status_bist_fail (status_bist_fail[7]),
    .status_overflow  (status_overflow[7]),
    .status_clear_done(status_clear_done[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (partition_scan_out[7])
  );

endmodule
