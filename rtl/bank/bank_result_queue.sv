// Result queue of a bank, sending probe results on the credit-fed return channel.
module bank_result_queue
  import bishamon_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n_q,
  input  logic                 scan_en,

  input  logic                 reserve,
  output logic                 room,

  input  logic                 result_valid,
  input  logic [RET_WIDTH-1:0] result_data,

  output logic                 ret_valid,
  output logic [RET_WIDTH-1:0] ret_data,
  input  logic                 ret_credit
);

  localparam int CREDIT_WIDTH = $clog2(RETURN_QUEUE_DEPTH + 1);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                    tree_valid;
  logic [RET_WIDTH-1:0]    tree_data;
  logic                    credit_return;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [COUNT_WIDTH-1:0]  reserved;
  logic [COUNT_WIDTH-1:0]  reserved_sent;

  logic [DEPTH-1:0]        entry_full;
  logic [DEPTH-1:0]        write_slot;  // one-hot
  logic [DEPTH-1:0]        read_slot;   // one-hot
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_clk;
  logic [RET_WIDTH-1:0]    entry_data [DEPTH];
  logic [RET_WIDTH-1:0]    queue_head;
  logic                    queue_valid;
  logic                    send;
  logic                    push;
  logic                    pop;

  // TREE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree_data <= result_data;
  end

  // RESERVATION
  // A probe reserves its entry at issue, because nothing after issue can
  // stall. The reservation ends when its result is sent.
  assign room = reserved < COUNT_WIDTH'(DEPTH);
  assign reserved_sent = reserved - COUNT_WIDTH'(send);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      reserved <= '0;
    end else begin
      reserved <= reserve ? reserved_sent + COUNT_WIDTH'(1) : reserved_sent;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      credit_return <= 1'b0;
      credits <= CREDIT_WIDTH'(RETURN_QUEUE_DEPTH);
    end else begin
      credit_return <= ret_credit;
      credits <= credits - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(credit_return);
    end
  end

  // SEND
  assign queue_valid = |entry_full;
  assign send = (credits != '0) & (queue_valid | tree_valid);
  assign pop = send & queue_valid;
  assign push = tree_valid & ~(send & ~queue_valid);

  always_comb begin
    queue_head = '0;
    for (int p = 0; p < DEPTH; p++) begin
      queue_head = queue_head | ({RET_WIDTH{read_slot[p]}} & entry_data[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ret_data <= queue_valid ? queue_head : tree_data;
    end
  end

  // QUEUE POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      entry_full <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      entry_full <= (entry_full & ~({DEPTH{pop}} & read_slot)) | entry_load;
    end
  end

  // QUEUE ENTRIES
  assign entry_load = {DEPTH{push}} & write_slot;

  for (genvar p = 0; p < DEPTH; p++) begin : g_entry
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[p]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[p])
    );

    logic [RET_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[p]) begin
      stored <= tree_data;
    end

    assign entry_data[p] = stored;
  end

  // CREDIT PROTOCOL
  // The checks start once the real reset has been seen (bank_reset_seen): from
  // random register contents, as in a gate simulation, the reset register
  // alone can read high before reset has reached the state.
  logic reset_seen;
  bank_reset_seen u_reset_seen (
    .clk     (clk),
    .rst_n_q (rst_n_q),
    .seen    (reset_seen)
  );
  always @(posedge clk) begin
    if (reset_seen && rst_n_q) begin
      assert (!(push && |(entry_full & write_slot & ~({DEPTH{pop}} & read_slot)))) else $error("bank result queue overflow");
      assert (!(credit_return && !send && credits == CREDIT_WIDTH'(RETURN_QUEUE_DEPTH))) else $error("bank return credit above the queue depth");
    end
  end

endmodule
