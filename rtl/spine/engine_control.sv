// Control block: resets, crossings, APB register file and power sequencer
module engine_control (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        scan_mode,
  output logic        clk_rst_n,
  output logic        port_rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Regulator
  output logic        pwr_req,
  input  logic        pwr_good,

  // Partition control
  output logic        partition_clamp,
  output logic        partition_clock_enable,
  output logic        partition_reset_n,
  output logic        partition_clear,
  output logic        partition_bist_start,
  input  logic [7:0]  partition_clear_done,
  input  logic [7:0]  partition_bist_done,
  input  logic [7:0]  partition_bist_fail,
  input  logic [7:0]  partition_overflow,

  // Datapath
  output logic        input_enable,
  output logic        discard,
  input  logic        discard_done,
  output logic        close_batch,
  input  logic        batch_open,
  input  logic        datapath_idle,
  input  logic [2:0]  count_tuples,
  input  logic [1:0]  count_records,
  input  logic        count_batch
);

  localparam int STATUS_BITS = 22;
  localparam int COPY_BITS = STATUS_BITS + 3 * 32;

  logic                 pclk_rst_n;
  logic                 presetn_clk_reset_n;
  logic                 presetn_clk_mask_n;
  logic                 rst_pclk_reset_n;
  logic                 rst_pclk_mask_n;

  logic                 engine_on;
  logic                 engine_on_clk;
  logic                 engine_off_toggle;
  logic                 engine_off_clk;
  logic                 engine_off_seen;
  logic                 fault_clear;
  logic                 power_good_clk;
  logic                 command_write;
  logic                 command_write_bist;
  logic                 command_pending;
  logic                 command_valid;
  logic                 command_bist;
  logic                 command_taken;

  logic                 power_request;
  logic                 clamp;
  logic [STATUS_BITS-1:0] engine_status;
  logic [31:0]          tuple_count;
  logic [31:0]          result_count;
  logic [31:0]          batch_count;
  logic [COPY_BITS-1:0] copy_clk;
  logic [COPY_BITS-1:0] copy_pclk;

  // Resets
  reset_sync u_clk_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(clk_rst_n)
  );

  // A copy of the clk reset for the two stream handshake flops alone, so that
  // its assertion reaches them through two cells rather than the whole reset tree
  reset_sync u_port_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(port_rst_n)
  );

  reset_sync u_pclk_reset (
    .clk        (pclk),
    .reset_in_n (presetn),
    .reset_out_n(pclk_rst_n)
  );

  reset_bridge u_presetn_to_clk (
    .clk       (clk),
    .reset_in_n(presetn),
    .reset_n   (presetn_clk_reset_n),
    .mask_n    (presetn_clk_mask_n)
  );

  reset_bridge u_rst_to_pclk (
    .clk       (pclk),
    .reset_in_n(rst_n),
    .reset_n   (rst_pclk_reset_n),
    .mask_n    (rst_pclk_mask_n)
  );

  // Levels into clk
  sync_level u_engine_on_sync (
    .clk     (clk),
    .data_in (engine_on),
    .data_out(engine_on_clk)
  );

  sync_level u_power_good_sync (
    .clk     (clk),
    .data_in (pwr_good),
    .data_out(power_good_clk)
  );

  sync_level u_engine_off_sync (
    .clk     (clk),
    .data_in (engine_off_toggle),
    .data_out(engine_off_clk)
  );

  // FAULT clears on a write of ENGINE_ON = 0 and on presetn. The edge flop has no
  // reset, so a reset never makes a stale toggle look like a new write.
  always_ff @(posedge clk) begin
    engine_off_seen <= engine_off_clk;
  end

  // The presetn bridge arrives before the ENGINE_ON = 0 that the same reset sets
  // on pclk, so presetn clears FAULT only once that 0 has reached clk. Otherwise
  // the sequencer would see ENGINE_ON 1 with FAULT clear and raise pwr_req.
  assign fault_clear = engine_off_clk != engine_off_seen || (!presetn_clk_reset_n && !engine_on_clk);

  // Register file
  register_file u_register_file (
    .pclk              (pclk),
    .reset_n           (pclk_rst_n),
    .access_reset_n    (presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .engine_on         (engine_on),
    .engine_off_toggle (engine_off_toggle),
    .command_write     (command_write),
    .command_write_bist(command_write_bist),
    .command_pending   (command_pending),
    .engine_status     (copy_pclk[STATUS_BITS-1:0]),
    .tuple_count       (copy_pclk[STATUS_BITS +: 32]),
    .result_count      (copy_pclk[STATUS_BITS + 32 +: 32]),
    .batch_count       (copy_pclk[STATUS_BITS + 64 +: 32])
  );

  // Crossings
  command_crossing u_command_crossing (
    .pclk              (pclk),
    .pclk_reset_n      (pclk_rst_n && rst_pclk_reset_n),
    .pclk_mask_n       (pclk_rst_n && rst_pclk_mask_n),
    .command_write     (command_write),
    .command_write_bist(command_write_bist),
    .command_pending   (command_pending),
    .clk               (clk),
    .clk_reset_n       (clk_rst_n && presetn_clk_reset_n),
    .clk_mask_n        (clk_rst_n && presetn_clk_mask_n),
    .command_valid     (command_valid),
    .command_bist      (command_bist),
    .command_taken     (command_taken)
  );

  assign copy_clk = {batch_count, result_count, tuple_count, engine_status};

  status_crossing #(
    .WIDTH(COPY_BITS)
  ) u_status_crossing (
    .clk         (clk),
    .clk_reset_n (clk_rst_n && presetn_clk_reset_n),
    .status_in   (copy_clk),
    .pclk        (pclk),
    .pclk_reset_n(pclk_rst_n && rst_pclk_reset_n),
    .pclk_mask_n (pclk_rst_n && rst_pclk_mask_n),
    .status_copy (copy_pclk)
  );

  // Sequencer
  power_sequencer u_power_sequencer (
    .clk                  (clk),
    .reset_n              (clk_rst_n),
    .engine_on            (engine_on_clk),
    .fault_clear          (fault_clear),
    .power_good           (power_good_clk),
    .command_valid        (command_valid),
    .command_bist         (command_bist),
    .command_taken        (command_taken),
    .power_request        (power_request),
    .clamp                (clamp),
    .clock_enable         (partition_clock_enable),
    .partition_reset_n    (partition_reset_n),
    .partition_clear      (partition_clear),
    .partition_bist_start (partition_bist_start),
    .partition_clear_done (partition_clear_done),
    .partition_bist_done  (partition_bist_done),
    .partition_bist_fail  (partition_bist_fail),
    .partition_overflow   (partition_overflow),
    .input_enable         (input_enable),
    .discard              (discard),
    .discard_done         (discard_done),
    .close_batch          (close_batch),
    .batch_open           (batch_open),
    .datapath_idle        (datapath_idle),
    .status_on            (engine_status[0]),
    .status_busy          (engine_status[1]),
    .status_fault         (engine_status[2]),
    .status_cut           (engine_status[3]),
    .status_bist_done     (engine_status[4]),
    .status_bist_fail     (engine_status[5]),
    .status_overflow      (engine_status[13:6]),
    .status_bist_fail_part(engine_status[21:14])
  );

  // Scan shift must never close a clamp or drop the rail
  assign pwr_req = power_request || scan_mode;
  assign partition_clamp = clamp && !scan_mode;

  // Statistics
  statistics_counters u_statistics_counters (
    .clk          (clk),
    .reset_n      (clk_rst_n),
    .count_tuples (count_tuples),
    .count_records(count_records),
    .count_batch  (count_batch),
    .tuple_count  (tuple_count),
    .result_count (result_count),
    .batch_count  (batch_count)
  );

endmodule
