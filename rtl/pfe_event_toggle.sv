// Event toggles toward another clock, with later events held until the far side has seen the last toggle.
module pfe_event_toggle #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,        // domain reset, events are taken only while it is high
  input  logic             por_rst_n,    // power-on reset on clk
  input  logic [WIDTH-1:0] event_in,
  input  logic [WIDTH-1:0] toggle_seen,  // the far side's registered copy of toggle
  output logic [WIDTH-1:0] toggle
);

  logic [WIDTH-1:0] seen_sync;
  logic [WIDTH-1:0] toggle_q;
  logic [WIDTH-1:0] held_q;
  logic [WIDTH-1:0] raised;
  logic [WIDTH-1:0] free;

  pfe_sync #(
    .WIDTH (WIDTH)
  ) u_sync_seen (
    .clk      (clk),
    .rst_n    (por_rst_n),
    .data_in  (toggle_seen),
    .data_out (seen_sync)
  );

  // A toggle that the far side has not yet seen would cancel against a second one, so events
  // raised meanwhile are merged and sent as one toggle once it has.
  assign free   = ~(toggle_q ^ seen_sync);
  assign raised = held_q | (event_in & {WIDTH{rst_n}});

  // Kept through the domain's own reset, so the far side sees no false event
  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      toggle_q <= '0;
      held_q   <= '0;
    end else begin
      toggle_q <= toggle_q ^ (raised & free);
      held_q   <= raised & ~free;
    end
  end

  assign toggle = toggle_q;

endmodule
