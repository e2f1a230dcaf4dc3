// Forwarding buffer of bucket updates on their way to the slot RAMs.
module forward_buffer
  import bishamon_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int IMAGE_WIDTH = 512,
  parameter int COUNT_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n_q,
  input  logic                   scan_en,

  input  logic [7:0]             lookup_bucket,
  output logic                   forward_hit,
  output logic [IMAGE_WIDTH-1:0] forward_image,

  input  logic                   enter,
  input  logic [7:0]             enter_bucket,
  input  logic [SLOTS-1:0]       enter_mask,
  input  logic [IMAGE_WIDTH-1:0] enter_image,

  input  logic                   retire,
  output logic [7:0]             retire_bucket,
  output logic [SLOTS-1:0]       retire_mask,
  output logic [IMAGE_WIDTH-1:0] retire_image,

  input  logic                   clear,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_superseded;  // a newer entry holds the same bucket
  logic [DEPTH-1:0]       write_slot;        // one-hot
  logic [DEPTH-1:0]       read_slot;         // one-hot
  logic [DEPTH-1:0]       entry_load;
  logic [DEPTH-1:0]       entry_clk;
  logic [7:0]             entry_bucket [DEPTH];
  logic [SLOTS-1:0]       entry_mask [DEPTH];
  logic [IMAGE_WIDTH-1:0] entry_image [DEPTH];

  logic [DEPTH-1:0]       lookup_match;
  logic [DEPTH-1:0]       enter_match;
  logic                   enter_lookup;
  logic [IMAGE_WIDTH-1:0] matched_image;
  logic [COUNT_WIDTH-1:0] count_entered;

  // LOOKUP
  // The newest entry for the bucket at the head of the queue is selected in
  // the issue cycle and registered, so the merge after the RAM read is a
  // single 2:1 select. An update that lands at the issue edge is newer than
  // every stored entry and wins.
  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      lookup_match[p] = entry_valid[p] & ~entry_superseded[p] & (entry_bucket[p] == lookup_bucket);
    end
  end

  assign enter_lookup = enter & (enter_bucket == lookup_bucket);

  always_comb begin
    matched_image = '0;
    for (int p = 0; p < DEPTH; p++) begin
      matched_image = matched_image | ({IMAGE_WIDTH{lookup_match[p]}} & entry_image[p]);
    end
  end

  always_ff @(posedge clk) begin
    forward_hit <= enter_lookup | (|lookup_match);
    forward_image <= enter_lookup ? enter_image : matched_image;
  end

  // OLDEST ENTRY
  always_comb begin
    retire_bucket = '0;
    retire_mask = '0;
    retire_image = '0;
    for (int p = 0; p < DEPTH; p++) begin
      retire_bucket = retire_bucket | ({8{read_slot[p]}} & entry_bucket[p]);
      retire_mask = retire_mask | ({SLOTS{read_slot[p]}} & entry_mask[p]);
      retire_image = retire_image | ({IMAGE_WIDTH{read_slot[p]}} & entry_image[p]);
    end
  end

  // ENTRY STATE
  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      enter_match[p] = entry_valid[p] & (entry_bucket[p] == enter_bucket);
    end
  end

  assign entry_load = {DEPTH{enter}} & write_slot;
  assign count_entered = count + COUNT_WIDTH'(enter);

  always_ff @(posedge clk) begin
    if (!rst_n_q || clear) begin
      entry_valid <= '0;
      entry_superseded <= '0;
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      entry_valid <= (entry_valid & ~({DEPTH{retire}} & read_slot)) | entry_load;
      entry_superseded <= (entry_superseded | ({DEPTH{enter}} & enter_match)) & ~entry_load;
      if (enter) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (retire) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count <= retire ? count_entered - COUNT_WIDTH'(1) : count_entered;
    end
  end

  // ENTRIES
  for (genvar p = 0; p < DEPTH; p++) begin : g_entry
    logic [7:0]             stored_bucket;
    logic [SLOTS-1:0]       stored_mask;
    logic [IMAGE_WIDTH-1:0] stored_image;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[p]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[p])
    );

    always_ff @(posedge entry_clk[p]) begin
      stored_bucket <= enter_bucket;
      stored_mask <= enter_mask;
      stored_image <= enter_image;
    end

    assign entry_bucket[p] = stored_bucket;
    assign entry_mask[p] = stored_mask;
    assign entry_image[p] = stored_image;
  end

  // ISSUE PROTOCOL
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
    if (reset_seen && rst_n_q && !clear) begin
      assert (!(enter && |(entry_valid & write_slot))) else $error("forwarding buffer overflow");
      assert (!(retire && !(|(entry_valid & read_slot)))) else $error("forwarding buffer retire while empty");
    end
  end

endmodule
