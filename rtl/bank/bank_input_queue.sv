// Input queue of a bank: input register, clock-gated FIFO entries and a head register.
module bank_input_queue
  import bishamon_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n_q,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [REQ_WIDTH-1:0] in_data,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [REQ_WIDTH-1:0] head_data
);

  localparam int ENTRIES = BANK_QUEUE_DEPTH - 2;  // behind the head register, ahead of the input register

  logic                 input_valid;
  logic [REQ_WIDTH-1:0] input_data;
  logic                 input_clk;

  logic                 oldest_valid;
  logic [REQ_WIDTH-1:0] oldest_data;
  logic                 oldest_load;
  logic                 oldest_clk;

  logic [ENTRIES-1:0]   entry_full;
  logic [ENTRIES-1:0]   write_slot;  // one-hot
  logic [ENTRIES-1:0]   read_slot;   // one-hot
  logic [ENTRIES-1:0]   entry_load;
  logic [ENTRIES-1:0]   entry_clk;
  logic [REQ_WIDTH-1:0] entry_data [ENTRIES];
  logic [REQ_WIDTH-1:0] fifo_head;
  logic                 fifo_valid;

  logic                 input_pop;
  logic                 oldest_open;
  logic                 oldest_from_fifo;
  logic                 oldest_from_input;
  logic                 fifo_room;
  logic                 push;
  logic                 input_held;

  // INPUT REGISTER
  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid | input_held;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data <= in_data;
  end

  // HEAD
  // The head register holds the oldest operation, so the issue logic starts
  // from flops. With the rest of the queue empty, the input register is the
  // head, which keeps the issue one edge after the input register.
  assign head_valid = oldest_valid | input_valid;
  assign head_data = oldest_valid ? oldest_data : input_data;

  assign input_pop = pop & ~oldest_valid;
  assign oldest_open = ~oldest_valid | pop;
  assign oldest_from_fifo = oldest_open & fifo_valid;
  assign oldest_from_input = oldest_open & ~fifo_valid & input_valid & ~input_pop;
  assign oldest_load = oldest_from_fifo | oldest_from_input;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      oldest_valid <= 1'b0;
    end else if (oldest_open) begin
      oldest_valid <= fifo_valid | (input_valid & ~input_pop);
    end
  end

  clock_gate u_oldest_gate (
    .clk       (clk),
    .enable    (oldest_load),
    .scan_en   (scan_en),
    .gated_clk (oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    oldest_data <= fifo_valid ? fifo_head : input_data;
  end

  // FIFO
  // The input register keeps its operation while every entry is full.
  // Nothing can arrive then, because the sender has spent its last credit.
  assign fifo_valid = |entry_full;
  assign fifo_room = ~|(entry_full & write_slot) | oldest_from_fifo;
  assign push = input_valid & ~input_pop & ~oldest_from_input & fifo_room;
  assign input_held = input_valid & ~input_pop & ~oldest_from_input & ~fifo_room;

  always_comb begin
    fifo_head = '0;
    for (int p = 0; p < ENTRIES; p++) begin
      fifo_head = fifo_head | ({REQ_WIDTH{read_slot[p]}} & entry_data[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_slot <= ENTRIES'(1);
      read_slot <= ENTRIES'(1);
      entry_full <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[ENTRIES-2:0], write_slot[ENTRIES-1]};
      end
      if (oldest_from_fifo) begin
        read_slot <= {read_slot[ENTRIES-2:0], read_slot[ENTRIES-1]};
      end
      entry_full <= (entry_full & ~({ENTRIES{oldest_from_fifo}} & read_slot)) | entry_load;
    end
  end

  assign entry_load = {ENTRIES{push}} & write_slot;

  for (genvar p = 0; p < ENTRIES; p++) begin : g_entry
    logic [REQ_WIDTH-1:0] stored;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[p]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[p])
    );

    always_ff @(posedge entry_clk[p]) begin
      stored <= input_data;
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
      assert (!(in_valid && input_held)) else $error("bank input queue overflow");
    end
  end

endmodule
