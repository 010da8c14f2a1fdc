// Pass start, class counts, weights by class, published bank and field, latency and error events.
module field_sequencer
  import ddce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Capture and parser state
  input  logic                  field_held,
  input  logic [1:0]            held_kind,
  input  logic                  bits_complete,
  input  logic [1:0]            bits_kind,
  input  logic                  sig_tones52,

  // Weights from the crossing
  input  logic                  weights_valid,
  input  logic [2:0][15:0]      core_weights,
  input  logic                  status_taken,   // status and events copied for the register side

  // Datapath
  input  logic                  pass_active,
  input  logic                  pass_done,
  input  logic                  pass_issue,
  input  logic                  noise_busy,

  // Events
  input  logic                  first_symbol,
  input  logic [1:0]            first_kind,
  input  logic                  field_closed,
  input  logic                  bits_last,
  input  logic                  bits_failed,
  input  logic                  held_dropped,
  input  logic                  symbol_dropped,
  input  logic                  dec_framing,
  input  logic                  dec_kind,
  input  logic                  dec_check,

  // Pass control
  output logic                  pass_start,
  output logic [1:0]            pass_kind,
  output logic [15:0]           weight_inner,
  output logic [15:0]           weight_edge,
  output logic                  zero_inner,
  output logic                  zero_edge,
  output logic                  published_bank,
  output logic [1:0]            published_field,

  // Status
  output logic [ERRORS-1:0]     errors,
  output logic [15:0]           latency,
  output logic [15:0]           issue_cycles
);

  // PASS START
  logic bits_ready;

  assign bits_ready = (held_kind == FIELD_LTF) | (bits_complete & (bits_kind == held_kind));
  assign pass_start = field_held & bits_ready & weights_valid & ~noise_busy & ~pass_active;
  assign pass_kind  = held_kind;

  // NEW PACKET
  // A first symbol that does not follow the last pass in field order starts
  // a new packet, also when it is dropped. During a pass the restart waits
  // for the end of the pass and replaces its increment.
  logic       pass_running;
  logic [1:0] last_kind;
  logic [1:0] order_kind;
  logic       new_packet;
  logic       packet_pending;
  logic       restart;

  assign pass_running = pass_start | pass_active;
  assign order_kind   = pass_start ? held_kind : last_kind;
  assign new_packet   = first_symbol & ((first_kind == FIELD_LTF) | (first_kind <= order_kind));
  assign restart      = (new_packet & ~pass_running) | (pass_done & (new_packet | packet_pending));

  always_ff @(posedge clk) begin
    if (rst) begin
      last_kind      <= FIELD_NONE;
      packet_pending <= 1'b0;
    end else begin
      // A stored field that failed its check counts as a pass of its kind
      // here, so a packet that lost its L-LTF after it still starts anew.
      if (pass_start) begin
        last_kind <= held_kind;
      end else if (bits_failed) begin
        last_kind <= bits_kind;
      end
      if (pass_done) begin
        packet_pending <= 1'b0;
      end else if (new_packet & pass_running) begin
        packet_pending <= 1'b1;
      end
    end
  end

  // CLASS COUNTS
  // Counts are in units of two observations and hold at four. No pass starts
  // above four, since every first symbol after a SIG pass starts a packet.
  logic [1:0] inner_count;
  logic [1:0] edge_count;
  logic       edge_referenced;

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_count     <= '0;
      edge_count      <= '0;
      edge_referenced <= 1'b0;
    end else if (restart) begin
      inner_count <= '0;
      edge_count  <= '0;
    end else if (pass_start) begin
      edge_referenced <= (held_kind == FIELD_LSIG) | ((held_kind == FIELD_SIG) & sig_tones52);
      if (held_kind == FIELD_LTF) begin
        inner_count <= '0;
        edge_count  <= '0;
      end
    end else if (pass_done) begin
      if (inner_count != 2'd2) begin
        inner_count <= inner_count + 2'd1;
      end
      if (edge_referenced && edge_count != 2'd2) begin
        edge_count <= edge_count + 2'd1;
      end
    end
  end

  // WEIGHTS BY CLASS
  // Followed every cycle outside a pass and frozen from its start, so a
  // pass keeps the weights the core held when it began. A count of 3 never
  // occurs, but it reads WEIGHT_4 rather than beyond the table, so that the
  // netlist and the RTL agree from any power-up state.
  logic [1:0] inner_select;
  logic [1:0] edge_select;

  assign inner_select = (held_kind == FIELD_LTF) ? 2'd0 : inner_count;
  assign edge_select  = (held_kind == FIELD_LTF) ? 2'd0 : edge_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_inner <= 1'b1;
      zero_edge  <= 1'b1;
    end else if (~pass_start & ~pass_active) begin
      zero_inner <= inner_select == 2'd0;
      zero_edge  <= edge_select == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (~pass_start & ~pass_active) begin
      weight_inner <= inner_select[1] ? core_weights[2] : core_weights[inner_select[0]];
      weight_edge  <= edge_select[1] ? core_weights[2] : core_weights[edge_select[0]];
    end
  end

  // PUBLISHED BANK AND FIELD
  always_ff @(posedge clk) begin
    if (rst) begin
      published_bank  <= 1'b0;
      published_field <= FIELD_NONE;
    end else if (pass_done) begin
      published_bank  <= ~published_bank;
      published_field <= pass_kind;
    end
  end

  // FIELD LATENCY
  // The events reach this unit two cycles after their port cycle, so the
  // count restarts at three.
  logic [15:0] latency_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_count <= '0;
      latency       <= '0;
    end else begin
      if (field_closed | bits_last) begin
        latency_count <= 16'd3;
      end else if (latency_count != 16'hFFFF) begin
        latency_count <= latency_count + 16'd1;
      end
      if (pass_done) begin
        latency <= latency_count;
      end
    end
  end

  // ISSUE CYCLES
  logic [15:0] issue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_count  <= '0;
      issue_cycles <= '0;
    end else begin
      if (pass_start) begin
        issue_count <= '0;
      end else if (pass_issue && issue_count != 16'hFFFF) begin
        issue_count <= issue_count + 16'd1;
      end
      if (pass_done) begin
        issue_cycles <= issue_count;
      end
    end
  end

  // ERROR EVENTS
  // Events gather here until the crossing copies them, and only the copied
  // ones are cleared. The sticky flags are kept on the register side.
  logic [ERRORS-1:0] error_events;

  always_comb begin
    error_events                       = '0;
    error_events[ERROR_HELD_DROPPED]   = held_dropped;
    error_events[ERROR_SYMBOL_DROPPED] = symbol_dropped;
    error_events[ERROR_DEC_FRAMING]    = dec_framing;
    error_events[ERROR_DEC_KIND]       = dec_kind;
    error_events[ERROR_DEC_CHECK]      = dec_check;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
    end else if (status_taken) begin
      errors <= error_events;
    end else begin
      errors <= errors | error_events;
    end
  end

endmodule
