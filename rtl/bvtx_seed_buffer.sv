module bvtx_seed_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       seed_write,
  input  logic       seed_write_index,
  input  logic [5:0] seed_write_eta,
  input  logic [5:0] seed_write_phi,
  input  logic       seed_empty,
  input  logic       seed_empty_index,
  input  logic       search_running,
  input  logic       search_running_index,
  input  logic       seed_bank,
  input  logic [2:0] seed_select,
  output logic [3:0] seed_count,
  output logic [5:0] seed_eta,
  output logic [5:0] seed_phi,
  output logic [1:0] seed_overflow
);

  logic [2*8*12-1:0] seeds;
  logic [2*4-1:0]    counts;
  logic [2*4-1:0]    held_counts;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       emptied;
    logic       taken;
    logic [3:0] fill;
    logic [3:0] count_next;

    // an empty and a write of the same bank in one cycle store the seed as the bank's first
    assign emptied = seed_empty && seed_empty_index == 1'(bank);
    assign taken = seed_write && seed_write_index == 1'(bank);
    assign fill = emptied ? 4'd0 : counts[4*bank +: 4];
    assign count_next = taken && !fill[3] ? fill + 4'd1 : fill;

    // the search reads the count held from the close of its event. the seed stream may swap back
    // into the bank before the search starts, and that empty must not reach the search. the
    // other bank keeps following its count, since the next event's seeds arrive during a search.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counts[4*bank +: 4] <= '0;
        held_counts[4*bank +: 4] <= '0;
        seed_overflow[bank] <= 1'b0;
      end else begin
        counts[4*bank +: 4] <= count_next;
        if (!(search_running && search_running_index == 1'(bank))) begin
          held_counts[4*bank +: 4] <= count_next;
        end
        if (taken && fill[3]) begin
          seed_overflow[bank] <= 1'b1;
        end else if (emptied) begin
          seed_overflow[bank] <= 1'b0;
        end
      end
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic [11:0] seed;

      always_ff @(posedge clk) begin
        if (taken && fill == 4'(slot)) begin
          seed <= {seed_write_eta, seed_write_phi};
        end
      end

      assign seeds[96*bank + 12*slot +: 12] = seed;
    end
  end

  assign seed_count = held_counts[4*seed_bank +: 4];
  assign {seed_eta, seed_phi} = seeds[96*seed_bank + 12*seed_select +: 12];

endmodule
