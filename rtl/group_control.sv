// Block reads and lane settings for the lane groups of one run.
module group_control #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               run_start,
  input  logic [8:0]         run_first,     // first hypothesis of the run
  input  logic [8:0]         run_end,       // first hypothesis past the run
  input  logic [12:0]        window_start,
  output logic               run_done,

  output logic               rd_req,
  output logic [8:0]         rd_addr,
  output logic [7:0]         rd_tag,
  input  logic               rd_grant,

  output logic [LANES*8-1:0] cfg_hyp,
  output logic [LANES*5-1:0] cfg_shift,
  output logic [LANES-1:0]   cfg_active
);

  // NEXT GROUP
  logic [8:0]  lead_hyp;
  logic [8:0]  end_hyp;
  logic [12:0] lead_sum;
  logic [8:0]  step_hyp;
  logic [8:0]  base_hyp;
  logic        load_pending;
  logic        last_group;
  logic [8:0]  block_count;
  logic        last_block;
  logic        read_taken;
  logic        group_load;
  logic        lead_load;
  logic        lead_clk;

  assign step_hyp = lead_hyp + 9'(LANES);
  assign base_hyp = run_start ? run_first : step_hyp;

  assign last_block = (block_count == 9'd256);
  assign read_taken = rd_req & rd_grant;
  assign group_load = load_pending | (read_taken & last_block & ~last_group);
  assign lead_load  = run_start | group_load;

  clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (lead_load),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  always_ff @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_hyp <= '0;
      lead_sum <= '0;
      end_hyp  <= '0;
    end else begin
      lead_hyp <= base_hyp;
      lead_sum <= window_start + {5'd0, base_hyp[8:1]};
      if (run_start) begin
        end_hyp <= run_end;
      end
    end
  end

  // LANE SETTINGS
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [8:0] hyp;
    logic [4:0] shift;
    logic [7:0] hyp_q;
    logic [4:0] shift_q;
    logic       active_q;

    assign hyp   = lead_hyp + 9'(l);
    assign shift = {1'b0, lead_sum[3:0]} + 5'((lead_hyp[0] + l) >> 1);

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        hyp_q    <= '0;
        shift_q  <= '0;
        active_q <= 1'b0;
      end else begin
        hyp_q    <= hyp[7:0];
        shift_q  <= shift;
        active_q <= (hyp < end_hyp);
      end
    end

    assign cfg_hyp[l*8 +: 8]   = hyp_q;
    assign cfg_shift[l*5 +: 5] = shift_q;
    assign cfg_active[l]       = active_q;
  end

  // READ ISSUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      last_group   <= 1'b0;
      block_count  <= '0;
      rd_req       <= 1'b0;
      rd_addr      <= '0;
      rd_tag       <= '0;
      run_done     <= 1'b0;
    end else begin
      load_pending <= run_start;
      run_done     <= read_taken & last_block & last_group;

      if (group_load) begin
        last_group  <= (step_hyp >= end_hyp);
        block_count <= '0;
        rd_req      <= 1'b1;
        rd_addr     <= lead_sum[12:4];
        rd_tag      <= 8'h01;
      end else if (read_taken) begin
        if (last_block) begin
          rd_req <= 1'b0;
        end else begin
          block_count <= block_count + 9'd1;
          rd_addr     <= rd_addr + 9'd1;
          rd_tag      <= {2'b00, block_count[7:6], (block_count == 9'd255), (block_count[5:0] == 6'd63), 2'b10};
        end
      end
    end
  end

endmodule
