// APB register file on pclk
//
// The response is decoded in the setup phase and registered, so pready, pslverr
// and prdata come from flops and every access completes with no wait state.
// pready and pslverr are cleared straight from the presetn pin, so no access
// completes in reset, and released with it. The CTRL write stage has no reset,
// so an access that starts as presetn rises, while the synchroniser still holds
// the registers for two more edges, completes normally and its write lands after
// the release.
module register_file (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        access_reset_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CTRL and COMMAND
  output logic        engine_on,
  output logic        engine_off_toggle,
  output logic        command_write,
  output logic        command_write_bist,
  input  logic        command_pending,

  // Copies from clk
  input  logic [21:0] engine_status,
  input  logic [31:0] tuple_count,
  input  logic [31:0] result_count,
  input  logic [31:0] batch_count
);

  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] COMMAND_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] TUPLE_COUNT_WORD = 10'h004;
  localparam logic [9:0] RESULT_COUNT_WORD = 10'h005;
  localparam logic [9:0] BATCH_COUNT_WORD = 10'h006;

  logic [9:0]  word;
  logic        respond;
  logic        complete;
  logic        write_done;
  logic        error;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic        ctrl_write;
  logic        ctrl_write_value;
  logic        engine_on_read;

  assign word = apb_paddr[11:2];

  // An access that finds pready low asks again, so no start state can hang it
  assign respond = apb_psel && (!apb_penable || !apb_pready);
  assign complete = apb_psel && apb_penable && apb_pready;
  assign write_done = complete && apb_pwrite && !apb_pslverr;

  // STATUS fields
  assign status_value = {
    8'd0,
    engine_status[21:14],
    engine_status[13:6],
    1'b0,
    command_pending,
    engine_status[5:0]
  };

  // Address decode
  always_comb begin
    read_value = 32'd0;
    error = 1'b0;
    case (word)
      CTRL_WORD: begin
        read_value = {31'd0, engine_on_read};
      end
      COMMAND_WORD: begin
        error = apb_pwrite && command_pending;
      end
      STATUS_WORD: begin
        read_value = status_value;
        error = apb_pwrite;
      end
      TUPLE_COUNT_WORD: begin
        read_value = tuple_count;
        error = apb_pwrite;
      end
      RESULT_COUNT_WORD: begin
        read_value = result_count;
        error = apb_pwrite;
      end
      BATCH_COUNT_WORD: begin
        read_value = batch_count;
        error = apb_pwrite;
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  // Response, reloaded every cycle. presetn ends on a pclk edge, so these two
  // flops release as synchronous ones would.
  always_ff @(posedge pclk or negedge access_reset_n) begin
    if (!access_reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond && error;
    end
  end

  always_ff @(posedge pclk) begin
    apb_prdata <= (respond && !apb_pwrite && !error) ? read_value : 32'd0;
  end

  // CTRL lands one edge after its access, so a read right behind it is forwarded
  always_ff @(posedge pclk) begin
    ctrl_write <= write_done && word == CTRL_WORD;
    ctrl_write_value <= apb_pwdata[0];
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      engine_on <= 1'b0;
    end else if (ctrl_write) begin
      engine_on <= ctrl_write_value;
    end
  end

  assign engine_on_read = ctrl_write ? ctrl_write_value : engine_on;

  // Every write of ENGINE_ON = 0 flips this toggle, which clears FAULT on clk
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      engine_off_toggle <= 1'b0;
    end else if (ctrl_write && !ctrl_write_value) begin
      engine_off_toggle <= !engine_off_toggle;
    end
  end

  // COMMAND, with CLEAR taking precedence when both bits are written
  assign command_write = write_done && word == COMMAND_WORD && apb_pwdata[1:0] != 2'b00;
  assign command_write_bist = !apb_pwdata[0];

endmodule
