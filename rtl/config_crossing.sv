// Four-phase handshake carrying weights to the core and status and error events back.
module config_crossing
  import ddce_pkg::*;
(
  // Core side
  input  logic                    clk_core,
  input  logic                    rst_core,
  input  logic [STATUS_BITS-1:0]  core_status,
  output logic [2:0][15:0]        core_weights,
  output logic                    weights_valid,
  output logic                    status_taken,

  // Configuration side
  input  logic                    clk_cfg,
  input  logic                    rst_cfg,
  input  logic [2:0][15:0]        cfg_weights,
  output logic                    status_load,
  output logic [STATUS_BITS-1:0]  status_data
);

  // Each side loads its holding register only in the edge that raises its
  // own handshake signal, and the other side samples it only while it sees
  // that signal high, so a holding register is still while it is read.
  //
  // A reset of one side alone can cut a round short. The request or
  // acknowledge then falls while the other side may still act on the old
  // level for up to three of its own edges (two synchronizer stages and the
  // edge that acts). Each side therefore waits after its own reset before
  // it can raise its signal and reload its holding register:
  //
  // - Core reset: the request falls in reset. A late acknowledge for the
  //   old request can be raised up to three configuration edges later and
  //   is seen three core cycles after that. The core waits for 16 consecutive
  //   cycles of acknowledge low before it requests, so a late acknowledge
  //   restarts the wait and is never taken as an answer. The configuration
  //   side reads the status holding register during that time, which the
  //   core does not change.
  // - Configuration reset: the acknowledge falls at the first configuration
  //   edge in reset, and the core may still take the weights for three core
  //   cycles. The weights holding register has no reset, so it is still
  //   under that read. It is reloaded only at the next acknowledge, after
  //   the two edges of the reset synchronizer and a guard of four
  //   configuration cycles.
  // - A request or acknowledge that stays high through the other side's
  //   reset is answered as a new round, which is harmless because both
  //   holding registers were loaded before it rose.
  //
  // The guard lengths hold for clk_cfg from half down to a sixth of the
  // rate of clk_core. With a slower clk_cfg a late acknowledge can outlast
  // the core's wait and answer its new request.

  // CORE SIDE
  localparam int CORE_GUARD = 16;

  typedef enum logic [1:0] {
    CORE_WAIT,
    CORE_REQUEST,
    CORE_RELEASE
  } core_state_t;

  core_state_t               core_state;
  logic                      request;
  logic                      acknowledge;
  logic                      acknowledge_sync;
  logic [3:0]                core_guard;
  logic [STATUS_BITS-1:0]    status_hold;
  logic [2:0][15:0]          weight_hold;
  logic                      raise_request;
  logic                      take_weights;

  synchronizer u_acknowledge_sync (
    .clk      (clk_core),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign raise_request = ((core_state == CORE_WAIT) & (core_guard == 4'(CORE_GUARD - 1)) & ~acknowledge_sync)
                       | ((core_state == CORE_RELEASE) & ~acknowledge_sync);
  assign take_weights  = (core_state == CORE_REQUEST) & acknowledge_sync;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_state    <= CORE_WAIT;
      core_guard    <= '0;
      request       <= 1'b0;
      weights_valid <= 1'b0;
    end else begin
      if (raise_request) begin
        core_state <= CORE_REQUEST;
        request    <= 1'b1;
      end else if (take_weights) begin
        core_state    <= CORE_RELEASE;
        request       <= 1'b0;
        weights_valid <= 1'b1;
      end
      if (acknowledge_sync) begin
        core_guard <= '0;
      end else if (core_guard != 4'(CORE_GUARD - 1)) begin
        core_guard <= core_guard + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (raise_request) begin
      status_hold <= core_status;
    end
  end

  assign status_taken = raise_request;

  always_ff @(posedge clk_core) begin
    if (take_weights) begin
      core_weights <= weight_hold;
    end
  end

  // CONFIGURATION SIDE
  localparam int CFG_GUARD = 4;

  logic       request_sync;
  logic [1:0] cfg_guard;
  logic       guard_done;
  logic       raise_acknowledge;

  synchronizer u_request_sync (
    .clk      (clk_cfg),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign guard_done        = cfg_guard == 2'(CFG_GUARD - 1);
  assign raise_acknowledge = guard_done & request_sync & ~acknowledge;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_guard   <= '0;
      acknowledge <= 1'b0;
    end else begin
      if (~guard_done) begin
        cfg_guard <= cfg_guard + 2'd1;
      end
      if (raise_acknowledge) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (raise_acknowledge) begin
      weight_hold <= cfg_weights;
    end
  end

  assign status_load = raise_acknowledge;
  assign status_data = status_hold;

endmodule
