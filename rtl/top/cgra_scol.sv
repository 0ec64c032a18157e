// Stream collection
module cgra_scol (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             test_mode,
  // collect beats from the east links of column 3
  input  logic             collect,
  input  logic             collect_last,
  input  logic [3:0][31:0] layer,
  // m_axis
  output logic [127:0]     m_axis_tdata,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  // to the stall decision
  output logic [4:0]       count
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][128:0] beat_q;
  logic [3:0]              write_q;
  logic [3:0]              read_q;
  logic [4:0]              count_q;
  logic                    load;
  logic                    drain;
  logic                    out_valid_q;
  logic                    skid_valid_q;
  logic [128:0]            out_q;
  logic [128:0]            skid_q;
  logic                    out_clk;
  logic                    skid_clk;
  logic [DEPTH-1:0]        read_select;
  logic [128:0]            head_beat;

  // output FIFO, one clock gate per beat
  for (genvar i = 0; i < DEPTH; i++) begin : g_beat
    logic beat_clk;

    cgra_clock_gate u_gate (
      .clk       (clk),
      .enable    (collect && write_q == 4'(i)),
      .test_mode (test_mode),
      .gated_clk (beat_clk)
    );

    logic [128:0] beat;

    always_ff @(posedge beat_clk) begin
      beat <= {collect_last, layer[3], layer[2], layer[1], layer[0]};
    end

    assign beat_q[i] = beat;
  end

  // Output register and skid register. m_axis_tready reaches only these two stages: the FIFO's read
  // side and the clock gates' enables come from registers. With the port's 410 ps outside budget, the
  // pin into the output register's clock gate missed by 139.1 ps and into the read pointer by
  // 121.7 ps at SS (run cluster-014, clock stage).
  // A beat leaves the FIFO when the skid register is empty; it goes to the output register when that
  // is empty or taken (drain), else to the skid register.
  assign load = count_q != 5'd0 && !skid_valid_q;
  assign drain = !out_valid_q || m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (collect) begin
        write_q <= write_q + 4'd1;
      end
      if (load) begin
        read_q <= read_q + 4'd1;
      end
      count_q <= count_q + 5'(collect) - 5'(load);
      if (drain) begin
        out_valid_q <= skid_valid_q || load;
        skid_valid_q <= 1'b0;
      end else if (load) begin
        skid_valid_q <= 1'b1;
      end
      // The pin clears valid at once, two cycles ahead of the unit reset
      if (!port_rst_n) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // The output register's gate opens on registered terms only; m_axis_tready selects inside it.
  cgra_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (skid_valid_q || load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  // The skid register takes every beat that leaves the FIFO; skid_valid_q says whether it holds one.
  cgra_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  // the head beat as a one-hot AND-OR, fewer cells than a mux tree
  always_comb begin
    read_select = '0;
    read_select[read_q] = 1'b1;
  end

  always_comb begin
    head_beat = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_beat = head_beat | (beat_q[i] & {129{read_select[i]}});
    end
  end

  always_ff @(posedge out_clk) begin
    if (drain) begin
      out_q <= skid_valid_q ? skid_q : head_beat;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= head_beat;
  end

  assign m_axis_tdata = out_q[127:0];
  // 0 while the output register holds no beat: the register has no reset and loads only with a beat,
  // so without this term the port would be unknown from power-up until the first beat.
  assign m_axis_tlast = out_q[128] && out_valid_q;
  // ANDed with the pin, so that no beat leaves on an edge that samples rst_n low, the first edge after
  // power-up included; the unit reset empties the FIFO and both registers two edges later.
  assign m_axis_tvalid = out_valid_q && port_rst_n;
  assign count = count_q;

endmodule
