// Clear and BIST commands from pclk to clk
//
// A command flips the request toggle on pclk and holds its kind beside it. The
// clk side sees the toggle through a synchroniser, offers the command to the
// sequencer and flips the acknowledge toggle once the sequencer has run or
// dropped it, which ends COMMAND_PENDING. Either reset clears both toggles, and
// each side then ignores the other until the two toggles read equal again, so a
// reset on one side alone can drop a command but never start one.
module command_crossing (
  // pclk side
  input  logic pclk,
  input  logic pclk_reset_n,
  input  logic pclk_mask_n,
  input  logic command_write,
  input  logic command_write_bist,
  output logic command_pending,

  // clk side
  input  logic clk,
  input  logic clk_reset_n,
  input  logic clk_mask_n,
  output logic command_valid,
  output logic command_bist,
  input  logic command_taken
);

  logic request;
  logic request_bist;
  logic request_resync;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_resync;
  logic acknowledge_sync;
  logic new_request;

  // Request side
  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      request <= 1'b0;
      request_bist <= 1'b0;
      request_resync <= 1'b1;
    end else begin
      if (request_resync && acknowledge_sync == request) begin
        request_resync <= 1'b0;
      end

      if (command_write && pclk_mask_n && !request_resync) begin
        request <= !request;
        request_bist <= command_write_bist;
      end
    end
  end

  // The mask falls as soon as either reset arrives, before the request toggle is
  // cleared, so a cleared acknowledge never shows as a pending command.
  assign command_pending = (request != acknowledge_sync) && !request_resync && pclk_mask_n;

  sync_level u_acknowledge_sync (
    .clk     (pclk),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  // Acknowledge side
  sync_level u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_sync)
  );

  assign new_request = request_sync != acknowledge;

  // clk_mask_n can fall at any time, so it reaches command_valid alone. Were it
  // to gate the kind as well, a marginal edge could leave the two disagreeing.
  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      acknowledge <= 1'b0;
      acknowledge_resync <= 1'b1;
      command_valid <= 1'b0;
    end else begin
      if (acknowledge_resync && !new_request) begin
        acknowledge_resync <= 1'b0;
      end

      if (command_valid && command_taken) begin
        acknowledge <= !acknowledge;
        command_valid <= 1'b0;
      end else if (!clk_mask_n) begin
        command_valid <= 1'b0;
      end else if (!command_valid && !acknowledge_resync && new_request) begin
        command_valid <= 1'b1;
      end
    end
  end

  // Command kind
  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      command_bist <= 1'b0;
    end else if (!command_valid && !acknowledge_resync && new_request) begin
      command_bist <= request_bist;
    end
  end

endmodule
