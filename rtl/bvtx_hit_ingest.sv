module bvtx_hit_ingest (
  input  logic clk,
  input  logic rst_n,

  input  logic hit_valid,
  input  logic hit_eoe,
  input  logic [5:0] hit_eta,
  input  logic [5:0] hit_phi,
  input  logic [3:0] hit_time,
  input  logic hit_enable,
  input  logic hit_select,
  input  logic [7:0] hit_window,

  output logic fill_read,
  output logic fill_write,
  output logic fill_select,
  output logic [8:0] fill_addr,
  output logic [2:0] fill_bin,
  output logic [3:0] fill_count,
  output logic fill_data_select,
  input  logic [31:0] fill_read_data
);

  logic previous_beat_q;
  logic phase_q;
  logic take;
  logic in_window;
  logic count_hit;
  logic read_slot;

  // take and window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_beat_q <= 1'b0;
      phase_q <= 1'b0;
    end else begin
      previous_beat_q <= hit_valid | hit_eoe;
      phase_q <= ~phase_q;
    end
  end

  assign take = hit_valid & ~previous_beat_q & hit_enable;
  assign in_window = (hit_time >= hit_window[3:0]) & (hit_time <= hit_window[7:4]);
  assign count_hit = take & in_window;
  assign read_slot = ~phase_q;

  // wait for a read slot
  logic hold_valid_q;
  logic hold_select_q;
  logic [8:0] hold_addr_q;
  logic [2:0] hold_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= count_hit & ~read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (count_hit) begin
      hold_select_q <= hit_select;
      hold_addr_q <= {hit_eta, hit_phi[5:3]};
      hold_bin_q <= hit_phi[2:0];
    end
  end

  // read request
  logic read_issue;
  logic read_select;
  logic [8:0] read_addr;
  logic [2:0] read_bin;

  // a held hit always owns the slot, because the rate rule keeps the next hit two edges away
  assign read_issue = hold_valid_q | (count_hit & read_slot);
  assign read_select = hold_valid_q ? hold_select_q : hit_select;
  assign read_addr = hold_valid_q ? hold_addr_q : {hit_eta, hit_phi[5:3]};
  assign read_bin = hold_valid_q ? hold_bin_q : hit_phi[2:0];

  // read, data and update stages
  logic [2:0] stage_valid_q;
  logic [2:0] stage_select_q;
  logic [2:0][8:0] stage_addr_q;
  logic [2:0][2:0] stage_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_select_q <= {stage_select_q[1:0], read_select};
    stage_addr_q <= {stage_addr_q[1:0], read_addr};
    stage_bin_q <= {stage_bin_q[1:0], read_bin};
  end

  // in-flight count
  logic written_q;
  logic written_recent_q;
  logic written_select_q;
  logic [8:0] written_addr_q;
  logic [2:0] written_bin_q;
  logic [3:0] written_count_q;
  logic forward;
  logic [3:0] old_count;
  logic [3:0] new_count;

  // the previous hit's write lands one edge after this hit's read exactly when the two
  // reads were two edges apart, so only that write is forwarded
  assign forward = written_recent_q
                 & (written_select_q == stage_select_q[2])
                 & (written_addr_q == stage_addr_q[2])
                 & (written_bin_q == stage_bin_q[2]);
  assign old_count = forward ? written_count_q : fill_read_data[4*stage_bin_q[2] +: 4];
  assign new_count = (old_count == 4'd15) ? old_count : old_count + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= 1'b0;
      written_recent_q <= 1'b0;
    end else begin
      written_q <= stage_valid_q[2];
      written_recent_q <= written_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[2]) begin
      written_select_q <= stage_select_q[2];
      written_addr_q <= stage_addr_q[2];
      written_bin_q <= stage_bin_q[2];
      written_count_q <= new_count;
    end
  end

  // requests to the map buffer
  assign fill_read = read_issue;
  assign fill_write = stage_valid_q[2];
  assign fill_select = stage_valid_q[2] ? stage_select_q[2] : read_select;
  assign fill_addr = stage_valid_q[2] ? stage_addr_q[2] : read_addr;
  assign fill_bin = stage_bin_q[2];
  assign fill_count = new_count;
  assign fill_data_select = stage_select_q[2];

endmodule
