// Behavioural model of the kit's 256x128 single-port SRAM macro

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Fault for the BIST test: read bit 0 stuck at 0 from +store_fault_from_ns
  // to +store_fault_until_ns. Without the plusargs the model has no fault.
  int fault_from_ns = 0;
  int fault_until_ns = 0;

  initial begin
    void'($value$plusargs("store_fault_from_ns=%d", fault_from_ns));
    void'($value$plusargs("store_fault_until_ns=%d", fault_until_ns));
  end

  // A write replaces the word. The output is unknown after a write or an
  // idle cycle, so nothing may use it then.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if ($realtime >= fault_from_ns && $realtime < fault_until_ns) begin
        rd_out[0] <= 1'b0;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
