// Gate for the bank's protocol assertions: high once the registered reset has
// been sampled low on more consecutive edges than there are registers between
// rst_n at the unit's pins and rst_n_q. From random register contents, as in a
// gate simulation of the assembled unit, those RESET_STAGES registers can give
// rst_n_q a run of up to RESET_STAGES low samples before the real reset comes
// through, then a high one; so a run one longer than that is the real reset.
// Nothing else reads its output, so synthesis leaves no cell of it.
module bank_reset_seen
  import bishamon_pkg::*;
(
  input  logic clk,
  input  logic rst_n_q,
  output logic seen
);

  localparam int LOW_EDGES = RESET_STAGES + 1;

  logic [$clog2(LOW_EDGES+1)-1:0] low_count = '0;
  logic seen_q = 1'b0;

  always @(posedge clk) begin
    if (rst_n_q) begin
      low_count <= '0;
    end else if (low_count != LOW_EDGES) begin
      low_count <= low_count + 1'b1;
    end
    if (!rst_n_q && low_count == LOW_EDGES - 1) begin
      seen_q <= 1'b1;
    end
  end

  assign seen = seen_q;

endmodule
