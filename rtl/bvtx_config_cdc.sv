module bvtx_config_cdc (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_rst_n,

  input  logic [116:0] applied_settings,
  input  logic transfer_request,
  output logic transfer_ack,

  output logic staging_valid,
  output logic [116:0] staging_settings,
  input  logic staging_take,

  input  logic status_request,
  input  logic [2:0] status_select,
  output logic status_ack,
  output logic [15:0] status_data,

  output logic core_running,
  output logic core_ready,

  input  logic [15:0] status_events,
  input  logic [15:0] status_flagged,
  input  logic [15:0] status_dropped,
  input  logic [10:0] status_turnaround,
  input  logic [15:0] status_overruns
);

  logic request_sync;
  logic status_request_sync;
  logic apb_running;

  bvtx_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(transfer_request),
    .sync_out(request_sync)
  );

  bvtx_sync u_status_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(status_request),
    .sync_out(status_request_sync)
  );

  // the APB reset comes from a reset synchronizer that asserts asynchronously, so it passes
  // one more synchronizer before it is used as a synchronous clear
  bvtx_sync u_apb_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(apb_rst_n),
    .sync_out(apb_running)
  );

  // the applied copy is held while the request is up and is sampled only after the
  // synchronized request, so its bits need no synchronizer
  logic load;
  logic promote;
  logic capture;
  logic [2:0] load_age_q;
  logic [116:0] incoming_settings;

  assign load = request_sync & ~transfer_ack & apb_running;
  assign promote = load_age_q[2] & apb_running;
  assign capture = status_request_sync & ~status_ack & apb_running;

  // the incoming copy waits in a register of its own until it is valid, so a complete copy
  // in staging stays usable meanwhile
  always_ff @(posedge clk) begin
    if (load) begin
      incoming_settings <= applied_settings;
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      staging_settings <= incoming_settings;
    end
  end

  // a copy loaded fewer than four edges before the clear may hold bits of the APB reset, so
  // it is never promoted, while the older copy in staging stays
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_ack <= 1'b0;
      load_age_q <= 3'd0;
      staging_valid <= 1'b0;
      core_running <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_running <= 1'b1;

      if (!apb_running) begin
        transfer_ack <= 1'b0;
      end else if (load) begin
        transfer_ack <= 1'b1;
      end else if (!request_sync) begin
        transfer_ack <= 1'b0;
      end

      if (!apb_running) begin
        load_age_q <= 3'd0;
      end else begin
        load_age_q <= {load_age_q[1:0], load};
      end

      // an open at the promoting edge takes the older copy, and the new one stays valid
      if (promote) begin
        staging_valid <= 1'b1;
        core_ready <= 1'b1;
      end else if (staging_take) begin
        staging_valid <= 1'b0;
      end
    end
  end

  // status capture
  logic [15:0] status_value;

  always_comb begin
    case (status_select)
      3'd0: status_value = status_events;
      3'd1: status_value = status_flagged;
      3'd2: status_value = status_dropped;
      3'd3: status_value = {5'd0, status_turnaround};
      3'd4: status_value = status_overruns;
      default: status_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else if (!apb_running) begin
      status_ack <= 1'b0;
    end else if (capture) begin
      status_ack <= 1'b1;
    end else if (!status_request_sync) begin
      status_ack <= 1'b0;
    end
  end

  // no reset: a read that completes as the core reset asserts must still find the captured
  // word whole, and the word is read only after a capture
  always_ff @(posedge clk) begin
    if (capture) begin
      status_data <= status_value;
    end
  end

endmodule
