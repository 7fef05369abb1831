module bvtx_map_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic fill_read,
  input  logic fill_write,
  input  logic fill_select,
  input  logic [8:0] fill_addr,
  input  logic [2:0] fill_bin,
  input  logic [3:0] fill_count,
  input  logic fill_data_select,
  output logic [31:0] fill_read_data,

  input  logic search_read,
  input  logic search_outside,
  input  logic search_index,
  input  logic [8:0] search_addr,
  output logic [31:0] search_data,

  input  logic [1:0] clear_write,
  input  logic [17:0] clear_addr
);

  logic [1:0] men_q;
  logic [1:0] wen_q;
  logic [1:0] ren_q;
  logic [1:0][8:0] addr_q;
  logic [1:0][3:0] count_q;
  logic [1:0][7:0] bin_mask_q;
  logic [1:0][31:0] read_data;
  logic search_select_q;

  // port mux and sram input registers
  for (genvar i = 0; i < 2; i++) begin : g_port
    logic clear_access;
    logic search_access;
    logic fill_access;

    assign clear_access = clear_write[i];
    assign search_access = search_read & ~search_outside & (search_index == 1'(i));
    assign fill_access = (fill_read | fill_write) & (fill_select == 1'(i));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q[i] <= 1'b0;
        wen_q[i] <= 1'b0;
        ren_q[i] <= 1'b0;
      end else if (clear_access) begin
        men_q[i] <= 1'b1;
        wen_q[i] <= 1'b1;
        ren_q[i] <= 1'b0;
      end else if (search_access) begin
        men_q[i] <= 1'b1;
        wen_q[i] <= 1'b0;
        ren_q[i] <= 1'b1;
      end else if (fill_access) begin
        men_q[i] <= 1'b1;
        wen_q[i] <= fill_write;
        ren_q[i] <= fill_read;
      end else begin
        men_q[i] <= 1'b0;
        wen_q[i] <= 1'b0;
        ren_q[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (clear_access) begin
        addr_q[i] <= clear_addr[9*i +: 9];
        count_q[i] <= 4'd0;
        bin_mask_q[i] <= 8'hff;
      end else if (search_access) begin
        addr_q[i] <= search_addr;
      end else if (fill_access) begin
        addr_q[i] <= fill_addr;
        count_q[i] <= fill_count;
        bin_mask_q[i] <= 8'd1 << fill_bin;
      end
    end
  end

  // the count register and each bin's mask bit fan out to the pins of every bin
  bvtx_map_sram u_sram0 (
    .clk(clk),
    .test_mode(test_mode),
    .men(men_q[0]),
    .wen(wen_q[0]),
    .ren(ren_q[0]),
    .addr(addr_q[0]),
    .din({8{count_q[0]}}),
    .bit_mask({{4{bin_mask_q[0][7]}}, {4{bin_mask_q[0][6]}}, {4{bin_mask_q[0][5]}}, {4{bin_mask_q[0][4]}},
               {4{bin_mask_q[0][3]}}, {4{bin_mask_q[0][2]}}, {4{bin_mask_q[0][1]}}, {4{bin_mask_q[0][0]}}}),
    .read_data(read_data[0])
  );

  bvtx_map_sram u_sram1 (
    .clk(clk),
    .test_mode(test_mode),
    .men(men_q[1]),
    .wen(wen_q[1]),
    .ren(ren_q[1]),
    .addr(addr_q[1]),
    .din({8{count_q[1]}}),
    .bit_mask({{4{bin_mask_q[1][7]}}, {4{bin_mask_q[1][6]}}, {4{bin_mask_q[1][5]}}, {4{bin_mask_q[1][4]}},
               {4{bin_mask_q[1][3]}}, {4{bin_mask_q[1][2]}}, {4{bin_mask_q[1][1]}}, {4{bin_mask_q[1][0]}}}),
    .read_data(read_data[1])
  );

  // read data to the ingest and the cone engine
  always_ff @(posedge clk) begin
    search_select_q <= search_index;
  end

  assign search_data = read_data[search_select_q];
  assign fill_read_data = read_data[fill_data_select];

endmodule
