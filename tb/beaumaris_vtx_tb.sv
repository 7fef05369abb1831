`timescale 1ns/1ps

`ifndef BVTX_LAYERS
`define BVTX_LAYERS 5
`endif
`ifndef BVTX_CASES
`define BVTX_CASES "tests/cases/"
`endif

module beaumaris_vtx_tb;

  localparam int LAYERS = `BVTX_LAYERS;
  localparam int SEED_STREAM = LAYERS;
  localparam int MAX_BEATS = 131072;
  localparam int MAX_CONTROL = 1024;
  localparam int MAX_EXPECT = 16384;
  localparam int MAX_SETS = 16;

  localparam int KIND_RST = 1;
  localparam int KIND_APB = 2;
  localparam int KIND_END = 3;
  localparam int KIND_PRESETN = 4;
  localparam int KIND_IDLE = 5;
  localparam int KIND_CHECK = 6;
  localparam int KIND_TEST = 7;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  logic [LAYERS-1:0] hit_valid = '0;
  logic [LAYERS-1:0] hit_eoe = '0;
  logic [6*LAYERS-1:0] hit_eta = '0;
  logic [6*LAYERS-1:0] hit_phi = '0;
  logic [4*LAYERS-1:0] hit_time = '0;
  logic [12*LAYERS-1:0] hit_bcid = '0;
  logic seed_valid = 1'b0;
  logic seed_eoe = 1'b0;
  logic [5:0] seed_eta = '0;
  logic [5:0] seed_phi = '0;
  logic [11:0] seed_bcid = '0;

  logic dec_valid;
  logic dec_first;
  logic dec_last;
  logic [31:0] dec_data;

  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  logic [7:0] scan_out;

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
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // case files

  logic [63:0] beats [0:MAX_BEATS-1];
  logic [159:0] control [0:MAX_CONTROL-1];
  logic [95:0] expected [0:MAX_EXPECT-1];

  string test_name = "";
  real period_ns = 8.333;
  int beat_count = 0;
  int control_count = 0;
  int expect_count = 0;
  bit loaded = 1'b0;
  bit test_run = 1'b0;

  // results

  int errors = 0;
  int max_errors = 20;
  string first_error = "";
  int last_edge = -1;
  int check_from = 1 << 30;
  int end_edge = 0;
  bit apb_finished = 1'b0;
  bit print_event_cycles = 1'b0;

  int max_latency = -1;
  int decisions = 0;
  int first_decision_edge = 0;
  int last_decision_edge = 0;
  int flagged_overruns = 0;
  int turnaround_figure = -1;
  int overruns_figure = -1;

  logic [MAX_SETS-1:0] live [0:MAX_SETS-1];
  logic [MAX_SETS-1:0] present [0:MAX_SETS-1];

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= max_errors) $display("BENCH ERROR %s", message);
  endfunction

  function automatic string word_text(logic valid, logic first, logic last, logic [31:0] data);
    return $sformatf("valid %0d first %0d last %0d data %08x", valid, first, last, data);
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // in a test mode run clk replaces pclk, so pclk stays low and the bus is driven on clk
  initial begin
    wait (loaded);
    if (!test_run) begin
      #3.7;
      forever #10.0 pclk = ~pclk;
    end
  end

  logic bus_clk;

  assign bus_clk = test_run ? clk : pclk;

  // loading

  initial begin
    string prefix;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("max_errors=%d", max_errors));
    prefix = {`BVTX_CASES, test_name};
    beats[0] = '0;
    control[0] = '0;
    expected[0] = '0;
    $readmemh({prefix, ".beats.hex"}, beats);
    $readmemh({prefix, ".ctrl.hex"}, control);
    $readmemh({prefix, ".expect.hex"}, expected);
    if (beats[0][63:44] != 20'hBEA75 || control[0][139:136] != 4'hF || expected[0][95:80] != 16'hE7E7) begin
      $display("BENCH FAIL case files for %s missing or unreadable", test_name);
      $finish;
    end
    beat_count = int'(beats[0][31:0]);
    control_count = int'(control[0][31:0]);
    expect_count = int'(expected[0][31:0]);
    if (beat_count >= MAX_BEATS || control_count >= MAX_CONTROL || expect_count >= MAX_EXPECT) begin
      $display("BENCH FAIL case %s exceeds the bench's tables", test_name);
      $finish;
    end
    for (int s = 0; s < MAX_SETS; s++) begin
      live[s] = '0;
      present[s] = '0;
    end
    for (int i = 1; i <= expect_count; i++) begin
      if (expected[i][55:52] != 4'h0) begin
        present[expected[i][55:52]][expected[i][51:48]] = 1'b1;
        live[expected[i][55:52]][expected[i][51:48]] = 1'b1;
      end
    end
    for (int i = 1; i <= control_count; i++) begin
      if (int'(control[i][139:136]) == KIND_END) begin
        end_edge = int'(control[i][159:140]);
        print_event_cycles = control[i][128];
      end
      if (int'(control[i][139:136]) == KIND_TEST) test_run = 1'b1;
    end
    // both resets are still low here
    test_mode = test_run;
    loaded = 1'b1;
  end

  // watchdog

  initial begin
    wait (loaded);
    #((end_edge + 4000) * period_ns);
    $display("BENCH FAIL watchdog at edge %0d of %0d", last_edge, end_edge);
    $finish;
  end

  // decision stream

  function automatic int latency_by_id(int port_edge, logic [11:0] id);
    int best;
    int distance;
    int gap;
    best = -1;
    distance = 1 << 30;
    for (int i = 1; i <= expect_count; i++) begin
      if (expected[i][34] && expected[i][11:0] == id) begin
        gap = port_edge - int'(expected[i][75:56]);
        if (gap < 0) gap = -gap;
        if (gap < distance) begin
          distance = gap;
          best = port_edge - int'(expected[i][95:76]);
        end
      end
    end
    return best;
  endfunction

  task automatic check_outputs(int port_edge, inout int index);
    logic [MAX_SETS-1:0] touched;
    bit mandatory;
    bit matched;
    logic [95:0] line;
    int close;

    touched = '0;
    mandatory = 1'b0;
    matched = 1'b0;
    close = -1;
    while (index <= expect_count && int'(expected[index][75:56]) < port_edge) begin
      fail($sformatf("expectation at edge %0d was passed over", int'(expected[index][75:56])));
      index++;
    end
    while (index <= expect_count && int'(expected[index][75:56]) == port_edge) begin
      int set;
      int choice;
      bit same;
      line = expected[index];
      set = int'(line[55:52]);
      choice = int'(line[51:48]);
      same = dec_valid == line[35] && dec_first == line[34] && dec_last == line[33] && dec_data == line[31:0];
      if (set == 0) begin
        mandatory = 1'b1;
        if (!same)
          fail($sformatf("edge %0d: expected %s, got %s", port_edge,
                         word_text(line[35], line[34], line[33], line[31:0]),
                         word_text(dec_valid, dec_first, dec_last, dec_data)));
        else begin
          matched = 1'b1;
          close = int'(line[95:76]);
        end
      end else begin
        touched[set] = 1'b1;
        if (!same && live[set][choice]) begin
          live[set][choice] = 1'b0;
          if (live[set] == '0)
            fail($sformatf("edge %0d: %s matches none of the allowed outcomes of set %0d (last: %s)", port_edge,
                           word_text(dec_valid, dec_first, dec_last, dec_data), set,
                           word_text(line[35], line[34], line[33], line[31:0])));
        end
        if (same && live[set][choice]) begin
          matched = 1'b1;
          close = int'(line[95:76]);
        end
      end
      index++;
    end
    // scan_out is not judged: the RTL ties it low, and in the netlist it carries the last
    // flop of each chain, which toggles with the function

    if (!mandatory && touched == '0) begin
      if (dec_valid || dec_first || dec_last || dec_data != '0)
        fail($sformatf("edge %0d: expected no word, got %s", port_edge,
                       word_text(dec_valid, dec_first, dec_last, dec_data)));
    end

    if (dec_valid && dec_first) begin
      int latency;
      latency = matched && close >= 0 ? port_edge - close : latency_by_id(port_edge, dec_data[11:0]);
      if (latency > max_latency) max_latency = latency;
      if (decisions == 0) first_decision_edge = port_edge;
      last_decision_edge = port_edge;
      decisions++;
      if (dec_data[22] || dec_data[23]) flagged_overruns++;
    end
  endtask

  // clk side

  initial begin
    int beat_index;
    int expect_index;
    int control_index;
    bit done;

    wait (loaded);
    beat_index = 1;
    expect_index = 1;
    control_index = 1;
    done = 1'b0;
    for (int port_edge = 0; !done; port_edge++) begin
      if (port_edge >= check_from)
        check_outputs(port_edge, expect_index);

      while (control_index <= control_count && int'(control[control_index][159:140]) <= port_edge
             && int'(control[control_index][139:136]) inside {KIND_RST, KIND_END, KIND_CHECK, KIND_TEST}) begin
        logic [159:0] item;
        item = control[control_index];
        case (int'(item[139:136]))
          KIND_RST: rst_n = item[128];
          KIND_CHECK: check_from = int'(item[159:140]) + 1;
          KIND_END: done = 1'b1;
          default: ;
        endcase
        control_index++;
      end

      hit_valid = '0;
      hit_eoe = '0;
      seed_valid = 1'b0;
      seed_eoe = 1'b0;
      while (beat_index <= beat_count && int'(beats[beat_index][63:44]) == port_edge) begin
        logic [63:0] word;
        int stream;
        word = beats[beat_index];
        stream = int'(word[43:40]);
        if (stream == SEED_STREAM) begin
          seed_valid = word[39];
          seed_eoe = word[38];
          seed_eta = word[37:32];
          seed_phi = word[31:26];
          seed_bcid = word[21:10];
        end else begin
          hit_valid[stream] = word[39];
          hit_eoe[stream] = word[38];
          hit_eta[6*stream +: 6] = word[37:32];
          hit_phi[6*stream +: 6] = word[31:26];
          hit_time[4*stream +: 4] = word[25:22];
          hit_bcid[12*stream +: 12] = word[21:10];
        end
        beat_index++;
      end
      if (beat_index <= beat_count && int'(beats[beat_index][63:44]) < port_edge)
        fail($sformatf("beat file out of order at line %0d", beat_index));

      @(posedge clk);
      last_edge = port_edge;
      @(negedge clk);
    end

    if (!apb_finished) fail("apb operations still pending at the end of the run");
    if (beat_index <= beat_count) fail("beats left over at the end of the run");
    if (expect_index <= expect_count) fail($sformatf("%0d expected words never reached", expect_count - expect_index + 1));
    for (int s = 1; s < MAX_SETS; s++)
      if (present[s] != '0 && live[s] == '0) fail($sformatf("set %0d: no allowed outcome seen", s));

    if (decisions > 0) $display("FIGURE latency_cycles %0d", max_latency);
    if (turnaround_figure >= 0) $display("FIGURE turnaround_cycles %0d", turnaround_figure);
    if (overruns_figure >= 0)
      $display("FIGURE overruns %0d", overruns_figure > flagged_overruns ? overruns_figure : flagged_overruns);
    if (print_event_cycles && decisions > 1)
      $display("FIGURE event_cycles %0d",
               (last_decision_edge - first_decision_edge + (decisions - 1) / 2) / (decisions - 1));
    $display("%s: %0d edges, %0d decision words, %0d errors", test_name, end_edge, decisions, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

  // apb side

  bit read_ending = 1'b0;
  bit apb_checking = 1'b0;

  task automatic bus_idle();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
  endtask

  task automatic access(logic [159:0] item, int number);
    bit write;
    logic [7:0] flags;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] alternative;
    int high;
    int access_min;
    int access_max;
    int cycles;
    string label;

    flags = item[135:128];
    write = flags[0];
    addr = item[127:116];
    high = int'(item[115:96]);
    access_min = int'(item[95:88]);
    access_max = int'(item[87:80]);
    data = item[63:32];
    alternative = item[31:0];
    if (write) label = $sformatf("apb op %0d (write %03x)", number, addr);
    else label = $sformatf("apb op %0d (read %03x)", number, addr);

    if (test_run) begin
      // a master on clk, which drives 1 ns after a rising edge and samples apb_ready 1 ns before
      // the edge that ends each access cycle, where the slave samples it
      @(posedge clk);
      #1;
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = write;
      apb_addr = addr;
      apb_wdata = write ? data : '0;
      @(posedge clk);
      #1;
      apb_enable = 1'b1;
      read_ending = !write;
      cycles = 1;
      @(negedge clk);
      #(period_ns / 2.0 - 1.0);
      while (!apb_ready) begin
        if (cycles > 400) begin
          fail($sformatf("%s never completed", label));
          return;
        end
        @(negedge clk);
        #(period_ns / 2.0 - 1.0);
        cycles++;
      end
    end else begin
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = write;
      apb_addr = addr;
      apb_wdata = write ? data : '0;
      if (flags[4]) begin
        presetn = 1'b1;
        apb_checking = 1'b1;
      end
      @(posedge pclk);
      @(negedge pclk);
      apb_enable = 1'b1;
      cycles = 1;
      while (!apb_ready) begin
        if (cycles > 400) begin
          fail($sformatf("%s never completed", label));
          return;
        end
        @(negedge pclk);
        cycles++;
      end
      read_ending = !write;
    end

    if (cycles < access_min || cycles > access_max)
      fail($sformatf("%s completed in access cycle %0d, allowed %0d to %0d", label, cycles, access_min, access_max));
    if (high != 0 && last_edge + 2 > high)
      fail($sformatf("%s completed by edge %0d, after the model's bound %0d", label, last_edge + 2, high));
    if (write) begin
      if (apb_slverr || apb_rdata != '0)
        fail($sformatf("%s: slverr %0d rdata %08x at completion", label, apb_slverr, apb_rdata));
    end else if (flags[1]) begin
      if (!apb_slverr || apb_rdata != '0)
        fail($sformatf("%s: expected slverr with rdata 0, got slverr %0d rdata %08x", label, apb_slverr, apb_rdata));
    end else begin
      bit value_ok;
      value_ok = !apb_slverr && (apb_rdata == data || (flags[3] && apb_rdata == alternative));
      if (flags[2]) value_ok = value_ok || (apb_slverr && apb_rdata == '0);
      if (!value_ok) begin
        string allowed;
        allowed = $sformatf("%08x", data);
        if (flags[3]) allowed = {allowed, $sformatf(" or %08x", alternative)};
        if (flags[2]) allowed = {allowed, " or slverr"};
        fail($sformatf("%s: expected %s, got slverr %0d rdata %08x", label, allowed, apb_slverr, apb_rdata));
      end
      if (flags[5] && addr == 12'h04C) turnaround_figure = int'(apb_rdata[10:0]);
      if (flags[5] && addr == 12'h050) overruns_figure = int'(apb_rdata[15:0]);
    end

    // the slave sees the access end on the next edge, and the next setup comes after an idle one
    if (test_run) begin
      @(posedge clk);
      #1;
      bus_idle();
    end
  endtask

  initial begin
    bit active;
    wait (loaded);
    active = 1'b0;
    for (int i = 1; i <= control_count; i++) begin
      logic [159:0] item;
      int kind;
      bit chained;
      item = control[i];
      kind = int'(item[139:136]);
      if (!(kind inside {KIND_APB, KIND_PRESETN, KIND_IDLE})) continue;
      chained = item[135];
      if (!chained) begin
        if (active) begin
          @(negedge bus_clk);
          bus_idle();
          read_ending = 1'b0;
          active = 1'b0;
        end
        wait (last_edge >= int'(item[159:140]));
      end
      // an access set up with the rise of rst_n is sampled at the first pclk edge after it
      if (kind == KIND_APB && item[134]) wait (rst_n === 1'b1);
      else @(negedge bus_clk);
      read_ending = 1'b0;
      if (active && kind != KIND_APB) bus_idle();
      active = 1'b0;
      case (kind)
        KIND_PRESETN: begin
          presetn = item[128];
          if (presetn) apb_checking = 1'b1;
        end
        KIND_IDLE: repeat (int'(item[79:64])) @(negedge bus_clk);
        KIND_APB: begin
          access(item, i);
          active = 1'b1;
        end
        default: ;
      endcase
    end
    if (active) begin
      @(negedge bus_clk);
      bus_idle();
      read_ending = 1'b0;
    end
    apb_finished = 1'b1;
  end

  // apb outputs between reads, sampled after the driver's negedge work

  initial begin
    wait (loaded);
    forever begin
      @(negedge bus_clk);
      #1;
      if (apb_checking && !presetn) begin
        if (apb_ready || apb_slverr || apb_rdata != '0)
          fail($sformatf("edge %0d: apb outputs not 0 while presetn is low (ready %0d slverr %0d rdata %08x)",
                         last_edge, apb_ready, apb_slverr, apb_rdata));
      end else if (apb_checking && !read_ending) begin
        if (apb_slverr || apb_rdata != '0)
          fail($sformatf("edge %0d: slverr %0d rdata %08x outside the end of a read",
                         last_edge, apb_slverr, apb_rdata));
      end
    end
  end

endmodule
