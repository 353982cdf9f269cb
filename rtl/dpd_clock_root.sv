// ----------------------------------------------------------------------------
// dpd_clock_root.sv : root clocks, divider phase and reset synchronisers
// ----------------------------------------------------------------------------
module dpd_clock_root (
  input  logic clk_lane,
  input  logic hclk,
  input  logic scan_clk,
  input  logic scan_mode,
  // rst_n is also sampled as data by the hclk synchroniser, on purpose
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic hresetn,
  input  logic tx_in_sync,
  output logic clk_lane_root,
  output logic clk_div2,
  output logic clk_div4,
  output logic hclk_root,
  output logic rst_lane_n,
  output logic rst_div2_n,
  output logic rst_div4_n,
  output logic rst_hclk_engine_n,
  output logic hreset_div2_n,
  output logic sync_error
);

  // ==========================================================================
  // Scan clock muxes
  // ==========================================================================
  logic clk_lane_muxed;

  dpd_clock_mux u_lane_mux (
    .clk0    (clk_lane),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_lane_muxed)
  );

  dpd_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (hclk_root)
  );

  // ==========================================================================
  // Root clk_lane gate
  // ==========================================================================
  logic root_enable;

  // Clocked by the ungated clk_lane, so the gate opens one edge after power-up
  // whatever the register held. It gives the root gate the same cell and
  // enable timing as the divider gates.
  always_ff @(posedge clk_lane_muxed) begin
    root_enable <= 1'b1;
  end

  dpd_clock_gate u_root_gate (
    .clk         (clk_lane_muxed),
    .enable      (root_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_lane_root)
  );

  // ==========================================================================
  // clk_lane reset
  // ==========================================================================
  dpd_reset_sync u_lane_reset (
    .clk            (clk_lane_root),
    .async_rst_n    (rst_n),
    .release_enable (1'b1),
    .rst_sync_n     (rst_lane_n)
  );

  // ==========================================================================
  // Divider phase
  // ==========================================================================
  logic       sync_seen;
  logic       started;
  logic       aligned;
  logic [1:0] count;
  logic       mismatch;
  logic       error_first;
  logic       error_second;

  // count is (t - t0) mod 4 once started. aligned marks the first clk_div4
  // edge at t0 + 4, before which both divided clocks stay low.
  always_ff @(posedge clk_lane_root) begin
    if (!rst_lane_n) begin
      sync_seen    <= 1'b0;
      started      <= 1'b0;
      aligned      <= 1'b0;
      count        <= 2'd0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      sync_seen    <= tx_in_sync;
      error_first  <= mismatch;
      error_second <= error_first;

      if (started) begin
        count <= count + 2'd1;
      end else if (sync_seen) begin
        started <= 1'b1;
        count   <= 2'd1;
      end

      if (started && count == 2'd3) begin
        aligned <= 1'b1;
      end
    end
  end

  assign mismatch = started && sync_seen && count != 2'd0;

  // ==========================================================================
  // Divider gates
  // ==========================================================================
  logic div2_enable;
  logic div4_enable;

  // Both gates stay open until the first sync, so the divided domains see
  // clk_lane-rate edges while their resets are asserted.
  always_comb begin
    if (started) begin
      div2_enable = count[0] && (count[1] || aligned);
      div4_enable = count == 2'd3;
    end else begin
      div2_enable = !sync_seen;
      div4_enable = !sync_seen;
    end
  end

  dpd_clock_gate u_div2_gate (
    .clk         (clk_lane_muxed),
    .enable      (div2_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_div2)
  );

  dpd_clock_gate u_div4_gate (
    .clk         (clk_lane_muxed),
    .enable      (div4_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_div4)
  );

  // ==========================================================================
  // Divided-domain resets
  // ==========================================================================
  // aligned rises just after the common edge t0 + 4. Four clk_div2 stages and
  // two clk_div4 stages then release both domains at the same edge, t0 + 12.
  // aligned clears one clk_lane edge after rst_n falls, so the release is also
  // held by rst_lane_n, which falls with rst_n. Otherwise a pulse of rst_n
  // that ends before that edge lets the first stages load a 1.
  logic divided_release;

  assign divided_release = aligned && rst_lane_n;

  dpd_reset_sync #(
    .STAGES (4)
  ) u_div2_reset (
    .clk            (clk_div2),
    .async_rst_n    (rst_n),
    .release_enable (divided_release),
    .rst_sync_n     (rst_div2_n)
  );

  dpd_reset_sync #(
    .STAGES (2)
  ) u_div4_reset (
    .clk            (clk_div4),
    .async_rst_n    (rst_n),
    .release_enable (divided_release),
    .rst_sync_n     (rst_div4_n)
  );

  // ==========================================================================
  // Sync error pulse
  // ==========================================================================
  // error_first and error_second span two clk_lane cycles, which exactly one
  // clk_div2 edge samples.
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      sync_error <= 1'b0;
    end else begin
      sync_error <= error_first || error_second;
    end
  end

  // ==========================================================================
  // Resets into the other running domains
  // ==========================================================================
  // Assertion and release are both synchronous here, because hclk and
  // clk_div2 keep running while the other domain's reset is asserted.
  dpd_sync u_engine_reset_hclk (
    .clk   (hclk_root),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_hclk_engine_n)
  );

  dpd_sync u_hreset_div2 (
    .clk   (clk_div2),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (hreset_div2_n)
  );

endmodule
