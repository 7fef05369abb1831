module bvtx_apb_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,

  output logic [116:0] applied_settings,
  output logic transfer_request,
  input  logic transfer_ack,
  output logic status_request,
  output logic [2:0] status_select,
  input  logic status_ack,
  input  logic [15:0] status_data,
  input  logic core_running,
  input  logic core_ready
);

  localparam logic [80:0] MASK_DEFAULT = {9'h07C, 9'h0FE, 9'h1FF, 9'h1FF, 9'h1FF, 9'h1FF, 9'h1FF, 9'h0FE, 9'h07C};
  localparam logic [116:0] SETTINGS_DEFAULT = {MASK_DEFAULT, 3'd3, 11'd1, 14'd6, 4'd15, 4'd0};

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_WINDOW = 12'h004;
  localparam logic [11:0] ADDR_MULTIPLICITY = 12'h008;
  localparam logic [11:0] ADDR_LAYER_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_MASK0 = 12'h010;
  localparam logic [11:0] ADDR_MASK1 = 12'h014;
  localparam logic [11:0] ADDR_MASK2 = 12'h018;
  localparam logic [11:0] ADDR_EVENTS = 12'h040;
  localparam logic [11:0] ADDR_OVERRUNS = 12'h050;

  // the acknowledges reset high, so nothing starts after an APB reset until the core's end
  // is seen idle, and the core state resets high, so an access under way then gets no
  // apb_slverr before the real state arrives
  logic transfer_ack_sync;
  logic status_ack_sync;
  logic core_running_sync;
  logic core_ready_sync;

  bvtx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_transfer_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(transfer_ack),
    .sync_out(transfer_ack_sync)
  );

  bvtx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_status_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(status_ack),
    .sync_out(status_ack_sync)
  );

  bvtx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_running_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(core_running),
    .sync_out(core_running_sync)
  );

  bvtx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(core_ready),
    .sync_out(core_ready_sync)
  );

  logic core_down;

  assign core_down = ~core_running_sync;

  // access tracking
  logic busy_q;
  logic serving;

  // the bus pins feed the response registers directly, so a register access ends in its
  // first access cycle, the access phase of an access ending on this edge is skipped, and
  // an access phase with no setup seen is served, which covers a setup right after reset
  assign serving = apb_sel & (~apb_enable | busy_q | ~apb_ready);

  // decode
  logic status_access;

  assign status_access = ~apb_write
                       & (apb_addr >= ADDR_EVENTS)
                       & (apb_addr <= ADDR_OVERRUNS)
                       & (apb_addr[1:0] == 2'd0);

  // settings transfer state
  logic send_pending_q;
  logic apply_pending_q;
  logic transfer_idle;
  logic transfer_needed;
  logic transfer_start;
  logic in_flight;

  // the core reports not ready from its reset until it holds a complete transfer, a level
  // that a short reset pulse cannot hide, and the applied copy goes again once it runs
  assign transfer_idle = ~transfer_request & ~transfer_ack_sync;
  assign transfer_needed = send_pending_q | apply_pending_q | ~core_ready_sync;
  assign transfer_start = transfer_idle & transfer_needed & ~core_down;
  assign in_flight = transfer_request | transfer_ack_sync | transfer_needed;

  // status read state
  logic status_owned_q;
  logic status_idle;
  logic status_arrived;

  assign status_idle = ~status_request & ~status_ack_sync;
  assign status_arrived = status_owned_q & status_request & status_ack_sync;

  // completion
  logic complete;
  logic write_commit;

  always_comb begin
    if (apb_write) begin
      complete = ~in_flight | core_down;
    end else if (status_access) begin
      complete = core_down | status_arrived;
    end else begin
      complete = 1'b1;
    end
  end

  assign write_commit = serving & complete & apb_write;

  // working registers
  logic [116:0] working_q;
  logic working_clk;
  logic working_write;

  assign working_write = write_commit & (apb_addr >= ADDR_WINDOW) & (apb_addr <= ADDR_MASK2) & (apb_addr[1:0] == 2'd0);

  // both gates also open in reset, so the defaults load on a clock edge in simulators
  // that see no reset edge at time zero
  bvtx_clock_gate u_working_gate (
    .clk(clk),
    .enable(working_write | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      working_q <= SETTINGS_DEFAULT;
    end else begin
      case (apb_addr)
        ADDR_WINDOW: begin
          working_q[3:0] <= apb_wdata[3:0];
          working_q[7:4] <= apb_wdata[11:8];
        end
        ADDR_MULTIPLICITY: begin
          working_q[21:8] <= apb_wdata[13:0];
        end
        ADDR_LAYER_THRESHOLD: begin
          working_q[32:22] <= apb_wdata[10:0];
          working_q[35:33] <= apb_wdata[18:16];
        end
        ADDR_MASK0: begin
          working_q[62:36] <= apb_wdata[26:0];
        end
        ADDR_MASK1: begin
          working_q[89:63] <= apb_wdata[26:0];
        end
        ADDR_MASK2: begin
          working_q[116:90] <= apb_wdata[26:0];
        end
        default: begin
        end
      endcase
    end
  end

  // applied copy, held still while the request is up
  logic applied_clk;
  logic applied_load;

  assign applied_load = apply_pending_q & transfer_idle;

  bvtx_clock_gate u_applied_gate (
    .clk(clk),
    .enable(applied_load | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(applied_clk)
  );

  always_ff @(posedge applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_settings <= SETTINGS_DEFAULT;
    end else begin
      applied_settings <= working_q;
    end
  end

  // read data
  logic [31:0] control_read;
  logic [31:0] window_read;
  logic [31:0] multiplicity_read;
  logic [31:0] layer_threshold_read;
  logic [31:0] mask0_read;
  logic [31:0] mask1_read;
  logic [31:0] mask2_read;
  logic [31:0] status_read;
  logic [31:0] read_value;

  assign control_read = {30'd0, in_flight, 1'b0};
  assign window_read = {20'd0, working_q[7:4], 4'd0, working_q[3:0]};
  assign multiplicity_read = {18'd0, working_q[21:8]};
  assign layer_threshold_read = {13'd0, working_q[35:33], 5'd0, working_q[32:22]};
  assign mask0_read = {5'd0, working_q[62:36]};
  assign mask1_read = {5'd0, working_q[89:63]};
  assign mask2_read = {5'd0, working_q[116:90]};
  assign status_read = (status_access & ~core_down) ? {16'd0, status_data} : 32'd0;

  always_comb begin
    case (apb_addr)
      ADDR_CONTROL: read_value = control_read;
      ADDR_WINDOW: read_value = window_read;
      ADDR_MULTIPLICITY: read_value = multiplicity_read;
      ADDR_LAYER_THRESHOLD: read_value = layer_threshold_read;
      ADDR_MASK0: read_value = mask0_read;
      ADDR_MASK1: read_value = mask1_read;
      ADDR_MASK2: read_value = mask2_read;
      default: read_value = status_read;
    endcase
  end

  // bus response and handshakes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      apb_ready <= 1'b0;
      apb_rdata <= 32'd0;
      apb_slverr <= 1'b0;
      send_pending_q <= 1'b1;
      apply_pending_q <= 1'b0;
      transfer_request <= 1'b0;
      status_request <= 1'b0;
      status_select <= 3'd0;
      status_owned_q <= 1'b0;
    end else begin
      busy_q <= serving & ~complete;
      apb_ready <= serving & complete;
      apb_slverr <= serving & complete & status_access & core_down;
      if (serving && complete && !apb_write) begin
        apb_rdata <= read_value;
      end else begin
        apb_rdata <= 32'd0;
      end

      if (write_commit && apb_addr == ADDR_CONTROL && apb_wdata[0]) begin
        apply_pending_q <= 1'b1;
      end else if (applied_load) begin
        apply_pending_q <= 1'b0;
      end

      if (transfer_start) begin
        transfer_request <= 1'b1;
        send_pending_q <= 1'b0;
      end else if (transfer_request && transfer_ack_sync) begin
        transfer_request <= 1'b0;
      end

      // a read that ends with apb_slverr leaves its request to finish alone
      if (status_request && status_ack_sync) begin
        status_request <= 1'b0;
      end else if (serving && status_access && !core_down && !status_owned_q && status_idle) begin
        status_request <= 1'b1;
        status_select <= apb_addr[4:2];
      end

      if (serving && complete) begin
        status_owned_q <= 1'b0;
      end else if (serving && status_access && !core_down && status_idle) begin
        status_owned_q <= 1'b1;
      end
    end
  end

endmodule
