// The chamber layer count of a configuration: five unless its design description defines
// BVTX_LAYERS (the six-layer derivative defines 6).
`ifndef BVTX_LAYERS
`define BVTX_LAYERS 5
`endif

module beaumaris_vtx #(
  parameter int LAYERS = `BVTX_LAYERS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [LAYERS-1:0] hit_valid,
  input  logic [LAYERS-1:0] hit_eoe,
  input  logic [6*LAYERS-1:0] hit_eta,
  input  logic [6*LAYERS-1:0] hit_phi,
  input  logic [4*LAYERS-1:0] hit_time,
  input  logic [12*LAYERS-1:0] hit_bcid,
  input  logic seed_valid,
  input  logic seed_eoe,
  input  logic [5:0] seed_eta,
  input  logic [5:0] seed_phi,
  input  logic [11:0] seed_bcid,
  output logic dec_valid,
  output logic dec_first,
  output logic dec_last,
  output logic [31:0] dec_data,
  input  logic pclk,
  input  logic presetn,
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = 8'b0;

  // clocks and resets
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic apb_core_rst_n;

  bvtx_reset_sync u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  bvtx_test_clock_mux u_apb_clock_mux (
    .func_clk(pclk),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(apb_clk)
  );

  bvtx_reset_sync u_apb_reset (
    .clk(apb_clk),
    .async_rst_n(presetn),
    .test_mode(test_mode),
    .sync_rst_n(apb_rst_n)
  );

  bvtx_reset_sync u_apb_core_reset (
    .clk(clk),
    .async_rst_n(presetn),
    .test_mode(test_mode),
    .sync_rst_n(apb_core_rst_n)
  );

  // stream port registers and pipeline, the same depth for every stream
  logic [LAYERS-1:0] hit_valid_port;
  logic [LAYERS-1:0] hit_eoe_port;
  logic [6*LAYERS-1:0] hit_eta_port;
  logic [6*LAYERS-1:0] hit_phi_port;
  logic [4*LAYERS-1:0] hit_time_port;
  logic [12*LAYERS-1:0] hit_bcid_port;
  logic seed_valid_port;
  logic seed_eoe_port;
  logic [5:0] seed_eta_port;
  logic [5:0] seed_phi_port;
  logic [11:0] seed_bcid_port;

  logic [LAYERS-1:0] hit_valid_pipe;
  logic [LAYERS-1:0] hit_eoe_pipe;
  logic [6*LAYERS-1:0] hit_eta_pipe;
  logic [6*LAYERS-1:0] hit_phi_pipe;
  logic [4*LAYERS-1:0] hit_time_pipe;
  logic [12*LAYERS-1:0] hit_bcid_pipe;
  logic seed_valid_pipe;
  logic seed_eoe_pipe;
  logic [5:0] seed_eta_pipe;
  logic [5:0] seed_phi_pipe;
  logic [11:0] seed_bcid_pipe;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hit_valid_port <= '0;
      hit_eoe_port <= '0;
      seed_valid_port <= 1'b0;
      seed_eoe_port <= 1'b0;
      hit_valid_pipe <= '0;
      hit_eoe_pipe <= '0;
      seed_valid_pipe <= 1'b0;
      seed_eoe_pipe <= 1'b0;
    end else begin
      hit_valid_port <= hit_valid;
      hit_eoe_port <= hit_eoe;
      seed_valid_port <= seed_valid;
      seed_eoe_port <= seed_eoe;
      hit_valid_pipe <= hit_valid_port;
      hit_eoe_pipe <= hit_eoe_port;
      seed_valid_pipe <= seed_valid_port;
      seed_eoe_pipe <= seed_eoe_port;
    end
  end

  always_ff @(posedge clk) begin
    hit_eta_port <= hit_eta;
    hit_phi_port <= hit_phi;
    hit_time_port <= hit_time;
    hit_bcid_port <= hit_bcid;
    seed_eta_port <= seed_eta;
    seed_phi_port <= seed_phi;
    seed_bcid_port <= seed_bcid;
    hit_eta_pipe <= hit_eta_port;
    hit_phi_pipe <= hit_phi_port;
    hit_time_pipe <= hit_time_port;
    hit_bcid_pipe <= hit_bcid_port;
    seed_eta_pipe <= seed_eta_port;
    seed_phi_pipe <= seed_phi_port;
    seed_bcid_pipe <= seed_bcid_port;
  end

  // event control
  logic [LAYERS-1:0] hit_enable;
  logic [LAYERS-1:0] hit_select;
  logic [8*LAYERS-1:0] hit_window;
  logic seed_write;
  logic seed_write_index;
  logic seed_empty;
  logic seed_empty_index;
  logic [1:0] clear_write;
  logic [17:0] clear_addr;
  logic search_done;
  logic search_start;
  logic search_start_index;
  logic [116:0] search_settings;
  logic search_running;
  logic search_running_index;
  logic queue_full;
  logic decision_flagged;
  logic event_close;
  logic [31:0] event_word;
  logic event_searched;
  logic event_dropped;
  logic [116:0] event_settings;
  logic staging_valid;
  logic [116:0] staging_settings;
  logic staging_take;
  logic [15:0] status_events;
  logic [15:0] status_flagged;
  logic [15:0] status_dropped;
  logic [10:0] status_turnaround;
  logic [15:0] status_overruns;

  bvtx_event_control #(
    .LAYERS(LAYERS)
  ) u_event_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .hit_valid(hit_valid_pipe),
    .hit_eoe(hit_eoe_pipe),
    .hit_bcid(hit_bcid_pipe),
    .seed_valid(seed_valid_pipe),
    .seed_eoe(seed_eoe_pipe),
    .seed_bcid(seed_bcid_pipe),
    .hit_enable(hit_enable),
    .hit_select(hit_select),
    .hit_window(hit_window),
    .seed_write(seed_write),
    .seed_write_index(seed_write_index),
    .seed_empty(seed_empty),
    .seed_empty_index(seed_empty_index),
    .clear_write(clear_write),
    .clear_addr(clear_addr),
    .search_done(search_done),
    .search_start(search_start),
    .search_start_index(search_start_index),
    .search_settings(search_settings),
    .search_running(search_running),
    .search_running_index(search_running_index),
    .queue_full(queue_full),
    .decision_flagged(decision_flagged),
    .event_close(event_close),
    .event_word(event_word),
    .event_searched(event_searched),
    .event_dropped(event_dropped),
    .event_settings(event_settings),
    .staging_valid(staging_valid),
    .staging_settings(staging_settings),
    .staging_take(staging_take),
    .status_events(status_events),
    .status_flagged(status_flagged),
    .status_dropped(status_dropped),
    .status_turnaround(status_turnaround),
    .status_overruns(status_overruns)
  );

  // search broadcast
  logic search_read;
  logic [8:0] search_addr;
  logic search_outside;
  logic [3:0] search_row;
  logic search_word;
  logic [2:0] search_offset;
  logic search_first;
  logic search_last;
  logic search_index;
  logic [80:0] mask;
  logic [4:0] search_passes;
  logic search_active;
  logic search_clock_enable;

  // search_running spans the close of a searched event to one edge after search_done
  assign search_clock_enable = search_running | search_active;

  logic [11*LAYERS-1:0] layer_n;
  logic [15*LAYERS-1:0] layer_e;
  logic [15*LAYERS-1:0] layer_p;

  // layer channels
  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    logic fill_read;
    logic fill_write;
    logic fill_select;
    logic [8:0] fill_addr;
    logic [2:0] fill_bin;
    logic [3:0] fill_count;
    logic fill_data_select;
    logic [31:0] fill_read_data;
    logic [31:0] search_data;
    logic cone_clk;

    bvtx_hit_ingest u_ingest (
      .clk(clk),
      .rst_n(core_rst_n),
      .hit_valid(hit_valid_pipe[l]),
      .hit_eoe(hit_eoe_pipe[l]),
      .hit_eta(hit_eta_pipe[6*l +: 6]),
      .hit_phi(hit_phi_pipe[6*l +: 6]),
      .hit_time(hit_time_pipe[4*l +: 4]),
      .hit_enable(hit_enable[l]),
      .hit_select(hit_select[l]),
      .hit_window(hit_window[8*l +: 8]),
      .fill_read(fill_read),
      .fill_write(fill_write),
      .fill_select(fill_select),
      .fill_addr(fill_addr),
      .fill_bin(fill_bin),
      .fill_count(fill_count),
      .fill_data_select(fill_data_select),
      .fill_read_data(fill_read_data)
    );

    bvtx_map_buffer u_map (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .fill_read(fill_read),
      .fill_write(fill_write),
      .fill_select(fill_select),
      .fill_addr(fill_addr),
      .fill_bin(fill_bin),
      .fill_count(fill_count),
      .fill_data_select(fill_data_select),
      .fill_read_data(fill_read_data),
      .search_read(search_read),
      .search_outside(search_outside),
      .search_index(search_index),
      .search_addr(search_addr),
      .search_data(search_data),
      .clear_write(clear_write),
      .clear_addr(clear_addr)
    );

    bvtx_clock_gate u_cone_gate (
      .clk(clk),
      .enable(search_clock_enable),
      .test_enable(test_mode),
      .gated_clk(cone_clk)
    );

    bvtx_cone_engine u_cone (
      .clk(cone_clk),
      .rst_n(core_rst_n),
      .search_read(search_read),
      .search_outside(search_outside),
      .search_row(search_row),
      .search_word(search_word),
      .search_offset(search_offset),
      .search_first(search_first),
      .search_data(search_data),
      .mask(mask),
      .layer_n(layer_n[11*l +: 11]),
      .layer_e(layer_e[15*l +: 15]),
      .layer_p(layer_p[15*l +: 15])
    );
  end

  // seed buffer
  logic seed_clk;
  logic seed_clock_enable;
  logic seed_bank;
  logic [2:0] seed_select;
  logic [3:0] seed_count;
  logic [5:0] seed_read_eta;
  logic [5:0] seed_read_phi;
  logic [1:0] seed_overflow;

  assign seed_clock_enable = seed_write | seed_empty | search_clock_enable;

  bvtx_clock_gate u_seed_gate (
    .clk(clk),
    .enable(seed_clock_enable),
    .test_enable(test_mode),
    .gated_clk(seed_clk)
  );

  bvtx_seed_buffer u_seed_buffer (
    .clk(seed_clk),
    .rst_n(core_rst_n),
    .seed_write(seed_write),
    .seed_write_index(seed_write_index),
    .seed_write_eta(seed_eta_pipe),
    .seed_write_phi(seed_phi_pipe),
    .seed_empty(seed_empty),
    .seed_empty_index(seed_empty_index),
    .search_running(search_running),
    .search_running_index(search_running_index),
    .seed_bank(seed_bank),
    .seed_select(seed_select),
    .seed_count(seed_count),
    .seed_eta(seed_read_eta),
    .seed_phi(seed_read_phi),
    .seed_overflow(seed_overflow)
  );

  // recentering
  logic recenter_clk;
  logic cluster_valid;
  logic [2:0] cluster_seed;
  logic [13:0] cluster_multiplicity;
  logic [2:0] cluster_layers;
  logic [5:0] cluster_eta;
  logic [5:0] cluster_phi;

  bvtx_clock_gate u_recenter_gate (
    .clk(clk),
    .enable(search_clock_enable),
    .test_enable(test_mode),
    .gated_clk(recenter_clk)
  );

  bvtx_recenter #(
    .LAYERS(LAYERS)
  ) u_recenter (
    .clk(recenter_clk),
    .rst_n(core_rst_n),
    .search_start(search_start),
    .search_start_index(search_start_index),
    .settings(search_settings),
    .layer_n(layer_n),
    .layer_e(layer_e),
    .layer_p(layer_p),
    .seed_count(seed_count),
    .seed_eta(seed_read_eta),
    .seed_phi(seed_read_phi),
    .seed_bank(seed_bank),
    .seed_select(seed_select),
    .search_read(search_read),
    .search_addr(search_addr),
    .search_outside(search_outside),
    .search_row(search_row),
    .search_word(search_word),
    .search_offset(search_offset),
    .search_first(search_first),
    .search_last(search_last),
    .search_index(search_index),
    .mask(mask),
    .cluster_valid(cluster_valid),
    .cluster_seed(cluster_seed),
    .cluster_multiplicity(cluster_multiplicity),
    .cluster_layers(cluster_layers),
    .cluster_eta(cluster_eta),
    .cluster_phi(cluster_phi),
    .search_done(search_done),
    .search_passes(search_passes),
    .search_active(search_active)
  );

  // seed overflow is tracked by the event control, and the pass count is not needed outside
  logic unused_search;

  assign unused_search = ^{search_last, search_passes, seed_overflow};

  // cluster results to the decision
  // The recentering unit and the decision sit far apart in the band, so the results cross
  // on a register of their own. The last cluster then comes one edge after search_done,
  // which the decision's merge start allows for.
  logic cluster_valid_q;
  logic [2:0] cluster_seed_q;
  logic [13:0] cluster_multiplicity_q;
  logic [2:0] cluster_layers_q;
  logic [5:0] cluster_eta_q;
  logic [5:0] cluster_phi_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cluster_valid_q <= 1'b0;
    end else begin
      cluster_valid_q <= cluster_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cluster_valid) begin
      cluster_seed_q <= cluster_seed;
      cluster_multiplicity_q <= cluster_multiplicity;
      cluster_layers_q <= cluster_layers;
      cluster_eta_q <= cluster_eta;
      cluster_phi_q <= cluster_phi;
    end
  end

  // cluster decision
  logic decision_clk;
  logic decision_active;
  logic decision_clock_enable;

  assign decision_clock_enable = decision_active | event_close | cluster_valid_q | search_done;

  bvtx_clock_gate u_decision_gate (
    .clk(clk),
    .enable(decision_clock_enable),
    .test_enable(test_mode),
    .gated_clk(decision_clk)
  );

  bvtx_cluster_decision u_cluster_decision (
    .clk(decision_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .event_close(event_close),
    .event_word(event_word),
    .event_searched(event_searched),
    .event_dropped(event_dropped),
    .event_settings(event_settings),
    .cluster_valid(cluster_valid_q),
    .cluster_seed(cluster_seed_q),
    .cluster_multiplicity(cluster_multiplicity_q),
    .cluster_layers(cluster_layers_q),
    .cluster_eta(cluster_eta_q),
    .cluster_phi(cluster_phi_q),
    .search_done(search_done),
    .queue_full(queue_full),
    .decision_flagged(decision_flagged),
    .active(decision_active),
    .dec_valid(dec_valid),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_data(dec_data)
  );

  // configuration and status
  logic [116:0] applied_settings;
  logic transfer_request;
  logic transfer_ack;
  logic status_request;
  logic status_ack;
  logic [2:0] status_select;
  logic [15:0] status_data;
  logic core_running;
  logic core_ready;

  bvtx_apb_regs u_apb_regs (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .test_mode(test_mode),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .applied_settings(applied_settings),
    .transfer_request(transfer_request),
    .transfer_ack(transfer_ack),
    .status_request(status_request),
    .status_select(status_select),
    .status_ack(status_ack),
    .status_data(status_data),
    .core_running(core_running),
    .core_ready(core_ready)
  );

  bvtx_config_cdc u_config_cdc (
    .clk(clk),
    .rst_n(core_rst_n),
    .apb_rst_n(apb_core_rst_n),
    .applied_settings(applied_settings),
    .transfer_request(transfer_request),
    .transfer_ack(transfer_ack),
    .staging_valid(staging_valid),
    .staging_settings(staging_settings),
    .staging_take(staging_take),
    .status_request(status_request),
    .status_select(status_select),
    .status_ack(status_ack),
    .status_data(status_data),
    .core_running(core_running),
    .core_ready(core_ready),
    .status_events(status_events),
    .status_flagged(status_flagged),
    .status_dropped(status_dropped),
    .status_turnaround(status_turnaround),
    .status_overruns(status_overruns)
  );

endmodule
