// Behavioural model of the kit's 128x64 1R1W register file macro

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Fault for the BIST test: read bit 0 stuck at 0 from +directory_fault_from_ns
  // to +directory_fault_until_ns. Without the plusargs the model has no fault.
  int fault_from_ns = 0;
  int fault_until_ns = 0;

  initial begin
    void'($value$plusargs("directory_fault_from_ns=%d", fault_from_ns));
    void'($value$plusargs("directory_fault_until_ns=%d", fault_until_ns));
  end

  // Write under the bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word being written on the same edge returns X for the
  // whole word, whatever the mask, so the design must forward around it.
  always_ff @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= memory[raddr_in];
      if ($realtime >= fault_from_ns && $realtime < fault_until_ns) begin
        rdata_out[0] <= 1'b0;
      end
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
