`timescale 1ns/1ps

`ifndef BVTX_LAYERS
`define BVTX_LAYERS 5
`endif

module fourstate_top;

  localparam int LAYERS = `BVTX_LAYERS;
  localparam int MAX_WORDS = 4096;

  localparam int KIND_RST = 1;
  localparam int KIND_PRESETN = 2;
  localparam int KIND_BEAT = 3;
  localparam int KIND_APB = 4;
  localparam int KIND_END = 6;
  localparam int KIND_CHECK = 7;

  reg clk;
  reg pclk;
  reg rst_n;
  reg presetn;
  reg [LAYERS-1:0] hit_valid;
  reg [LAYERS-1:0] hit_eoe;
  reg [6*LAYERS-1:0] hit_eta;
  reg [6*LAYERS-1:0] hit_phi;
  reg [4*LAYERS-1:0] hit_time;
  reg [12*LAYERS-1:0] hit_bcid;
  reg seed_valid;
  reg seed_eoe;
  reg [5:0] seed_eta;
  reg [5:0] seed_phi;
  reg [11:0] seed_bcid;
  reg apb_sel;
  reg apb_enable;
  reg apb_write;
  reg [11:0] apb_addr;
  reg [31:0] apb_wdata;

  wire dec_valid;
  wire dec_first;
  wire dec_last;
  wire [31:0] dec_data;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [7:0] scan_out;

  beaumaris_vtx dut (
    .clk(clk),
    .rst_n(rst_n),
    .hit_valid(hit_valid),
    .hit_eoe(hit_eoe),
    .hit_eta(hit_eta),
    .hit_phi(hit_phi),
    .hit_time(hit_time),
    .hit_bcid(hit_bcid),
    .seed_valid(seed_valid),
    .seed_eoe(seed_eoe),
    .seed_eta(seed_eta),
    .seed_phi(seed_phi),
    .seed_bcid(seed_bcid),
    .dec_valid(dec_valid),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  reg [63:0] stimulus [0:MAX_WORDS-1];
  reg [8*256-1:0] path;
  integer count;
  integer last_edge;
  integer check_from;
  integer unknowns;
  reg loaded;

  initial begin
    clk = 1'b0;
    forever #4.1665 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    hit_valid = 0;
    hit_eoe = 0;
    hit_eta = 0;
    hit_phi = 0;
    hit_time = 0;
    hit_bcid = 0;
    seed_valid = 1'b0;
    seed_eoe = 1'b0;
    seed_eta = 0;
    seed_phi = 0;
    seed_bcid = 0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 0;
    apb_wdata = 0;
    last_edge = -1;
    check_from = 1 << 30;
    unknowns = 0;
    loaded = 1'b0;
    if (!$value$plusargs("stim=%s", path)) begin
      $display("FOURSTATE FAIL no +stim=FILE given");
      $finish;
    end
    stimulus[0] = 64'h0;
    $readmemh(path, stimulus);
    if (stimulus[0][63:32] !== 32'h4F535441) begin
      $display("FOURSTATE FAIL stimulus %0s missing or unreadable", path);
      $finish;
    end
    count = stimulus[0][31:0];
    loaded = 1'b1;
  end

  // outputs, judged once reset has acted

  task report(input [8*16-1:0] name, input [31:0] value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 20)
        $display("FOURSTATE ERROR edge %0d: %0s is %h", last_edge, name, value);
    end
  endtask

  task check_outputs;
    begin
      if (^dec_valid === 1'bx) report("dec_valid", dec_valid);
      if (^dec_first === 1'bx) report("dec_first", dec_first);
      if (^dec_last === 1'bx) report("dec_last", dec_last);
      if (^dec_data === 1'bx) report("dec_data", dec_data);
      if (^apb_ready === 1'bx) report("apb_ready", apb_ready);
      if (^apb_slverr === 1'bx) report("apb_slverr", apb_slverr);
      if (^apb_rdata === 1'bx) report("apb_rdata", apb_rdata);
      if (^scan_out === 1'bx) report("scan_out", scan_out);
    end
  endtask

  always @(negedge clk)
    if (loaded && last_edge >= check_from) check_outputs;

  always @(negedge pclk)
    if (loaded && last_edge >= check_from) check_outputs;

  // clk side

  integer port_edge;
  integer index;
  integer stream;
  reg [63:0] word;
  reg done;

  initial begin
    wait (loaded);
    index = 1;
    done = 1'b0;
    for (port_edge = 0; !done; port_edge = port_edge + 1) begin
      hit_valid = 0;
      hit_eoe = 0;
      seed_valid = 1'b0;
      seed_eoe = 1'b0;
      while (index <= count && stimulus[index][63:44] == port_edge) begin
        word = stimulus[index];
        case (word[43:40])
          KIND_RST: rst_n = word[0];
          KIND_CHECK: check_from = port_edge;
          KIND_END: done = 1'b1;
          KIND_BEAT: begin
            stream = word[39:36];
            if (stream == LAYERS) begin
              seed_valid = word[35];
              seed_eoe = word[34];
              seed_eta = word[33:28];
              seed_phi = word[27:22];
              seed_bcid = word[17:6];
            end else begin
              hit_valid[stream] = word[35];
              hit_eoe[stream] = word[34];
              hit_eta[6*stream +: 6] = word[33:28];
              hit_phi[6*stream +: 6] = word[27:22];
              hit_time[4*stream +: 4] = word[21:18];
              hit_bcid[12*stream +: 12] = word[17:6];
            end
          end
          default: ;
        endcase
        index = index + 1;
      end
      @(posedge clk);
      last_edge = port_edge;
      @(negedge clk);
    end
    if (unknowns == 0) $display("FOURSTATE PASS %0d edges", last_edge);
    else $display("FOURSTATE FAIL %0d unknown output samples", unknowns);
    $finish;
  end

  // apb side

  integer apb_index;
  integer cycles;
  reg [63:0] op;

  initial begin
    wait (loaded);
    for (apb_index = 1; apb_index <= count; apb_index = apb_index + 1) begin
      op = stimulus[apb_index];
      if (op[43:40] == KIND_PRESETN || op[43:40] == KIND_APB) begin
        wait (last_edge >= op[63:44]);
        @(negedge pclk);
        if (op[43:40] == KIND_PRESETN) begin
          presetn = op[0];
        end else begin
          apb_sel = 1'b1;
          apb_enable = 1'b0;
          apb_write = op[39];
          apb_addr = op[38:27];
          apb_wdata = op[26:0];
          @(negedge pclk);
          apb_enable = 1'b1;
          cycles = 0;
          while (apb_ready !== 1'b1 && cycles < 64) begin
            @(negedge pclk);
            cycles = cycles + 1;
          end
          @(negedge pclk);
          apb_sel = 1'b0;
          apb_enable = 1'b0;
          apb_write = 1'b0;
          apb_addr = 0;
          apb_wdata = 0;
        end
      end
    end
  end

endmodule
