// Lane ready register from the bank-queue and reorder-buffer counts.
module ready_control
  import bishamon_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16,
  localparam int OCCUPANCY_WIDTH = $clog2(QUEUE_DEPTH + 1),
  localparam int OUTSTANDING_WIDTH = $clog2(REORDER_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       in_valid,
  input  logic [LANES-1:0]       in_probe,       // opcode field of lane k is a probe
  input  logic [LANES*BANKS-1:0] bank_select,    // hash stage, lane-major
  input  logic [BANKS-1:0]       issue,
  input  logic [LANES-1:0]       out_credit,
  output logic [LANES-1:0]       in_ready
);

  // Operations that are accepted but not yet hashed are charged to every
  // bank. Up to LANES more can arrive at the edge after in_ready falls.
  localparam int RESERVE = LANES;

  logic [OCCUPANCY_WIDTH-1:0]   occupancy [BANKS];   // hash stage and bank queue
  logic [OCCUPANCY_WIDTH-1:0]   occupancy_base [BANKS];
  logic [2:0]                   incoming [BANKS];
  logic [2*LANES:0]             fits [BANKS];
  logic [LANES:0]               room_for;
  logic                         bank_room;

  // A probe is counted from its acceptance until its output credit comes
  // back through the two credit stations and out_credit_q, four edges after
  // its result is taken on res_*. Results in the output path thus hold their
  // reorder entries, and a lane stops at 64 probes whose reorder entries are
  // in use: results not yet taken at the result port or taken at one of the
  // last four edges.
  logic [LANES-1:0]             out_credit_q;
  logic [OUTSTANDING_WIDTH-1:0] outstanding [LANES];
  logic [OUTSTANDING_WIDTH-1:0] outstanding_base [LANES];
  logic [LANES-1:0]             reorder_room;

  logic [LANES-1:0]             accepted;
  logic [LANES-1:0]             accepted_probe;
  logic [LANES-1:0]             at_least;         // at_least[j]: more than j lanes accepted
  logic [LANES-1:0]             incoming_at_least [BANKS];

  // A four-input sorting network turns a set of lanes into a unary count,
  // three gates deep, so no adder follows in_valid or the key hash.
  function automatic logic [LANES-1:0] unary_count(input logic [LANES-1:0] lanes);
    logic [LANES-1:0] pass1;
    logic [LANES-1:0] pass2;
    pass1[0] = lanes[0] | lanes[1];
    pass1[1] = lanes[0] & lanes[1];
    pass1[2] = lanes[2] | lanes[3];
    pass1[3] = lanes[2] & lanes[3];
    pass2[0] = pass1[0] | pass1[2];
    pass2[2] = pass1[0] & pass1[2];
    pass2[1] = pass1[1] | pass1[3];
    pass2[3] = pass1[1] & pass1[3];
    return {pass2[3], pass2[1] & pass2[2], pass2[1] | pass2[2], pass2[0]};
  endfunction

  assign accepted = in_valid & in_ready;
  assign accepted_probe = accepted & in_probe;

  assign at_least = unary_count(accepted);

  // BANK QUEUE ROOM
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] lanes;
      incoming[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        lanes[k] = bank_select[k*BANKS+b];
        incoming[b] += 3'(lanes[k]);
      end
      incoming_at_least[b] = unary_count(lanes);
      occupancy_base[b] = occupancy[b] - OCCUPANCY_WIDTH'(issue[b]);
    end
  end

  // The compares use only registered counts. The hashed bank counts and the
  // accepted count arrive late and only gate the results.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s <= 2 * LANES; s++) begin
        fits[b][s] = int'(occupancy_base[b]) + s + RESERVE <= QUEUE_DEPTH;
      end
    end
  end

  always_comb begin
    for (int j = 0; j <= LANES; j++) begin
      room_for[j] = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        room_for[j] &= fits[b][j];
        for (int i = 1; i <= LANES; i++) begin
          room_for[j] &= fits[b][i+j] || !incoming_at_least[b][i-1];
        end
      end
    end
  end

  always_comb begin
    bank_room = room_for[0];
    for (int j = 1; j <= LANES; j++) begin
      bank_room &= room_for[j] || !at_least[j-1];
    end
  end

  // REORDER ROOM
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      outstanding_base[k] = outstanding[k] - OUTSTANDING_WIDTH'(out_credit_q[k]);
      reorder_room[k] = (outstanding_base[k] < OUTSTANDING_WIDTH'(REORDER_DEPTH - 1))
                        || (outstanding_base[k] == OUTSTANDING_WIDTH'(REORDER_DEPTH - 1) && !accepted_probe[k]);
    end
  end

  // COUNTS AND READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        occupancy[b] <= '0;
      end
      for (int k = 0; k < LANES; k++) begin
        outstanding[k] <= '0;
      end
      out_credit_q <= '0;
      in_ready <= '0;
    end else begin
      out_credit_q <= out_credit;
      for (int b = 0; b < BANKS; b++) begin
        occupancy[b] <= occupancy_base[b] + OCCUPANCY_WIDTH'(incoming[b]);
      end
      for (int k = 0; k < LANES; k++) begin
        outstanding[k] <= outstanding_base[k] + OUTSTANDING_WIDTH'(accepted_probe[k]);
      end
      in_ready <= {LANES{bank_room}} & reorder_room;
    end
  end

endmodule
