// Configuration and status handshake

module calw_config_sync
  import calw_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    hclk,
  input  logic    ahb_hresetn,
  input  logic    scan_en,

  input  config_t bank,
  input  logic    pending,
  output logic    snapshot_taken,
  output logic    in_flight,
  output status_t status_copy,

  output config_t cfg_next,
  output logic    configured,
  output logic    clearing,
  input  status_t status
);

  // Fabric side
  config_t snapshot;
  status_t status_taken;
  logic    offer;
  logic    clear;
  logic    aligned;
  logic    status_seen;
  logic    ack_sync;
  logic    clear_ack_sync;
  logic    configured_sync;
  logic    status_toggle_sync;
  logic    offer_idle;
  logic    take;
  logic    status_take;
  logic    snapshot_clk;
  logic    status_copy_clk;

  // Core side
  status_t status_hold;
  logic    ack;
  logic    clear_ack;
  logic    status_toggle;
  logic    running;
  logic    offer_sync;
  logic    clear_sync;
  logic    status_seen_sync;
  logic    copy;
  logic    status_capture;
  logic    cfg_next_clk;
  logic    status_hold_clk;

  // Fabric clock

  calw_sync u_ack_sync (
    .clk      (hclk),
    .rst_n    (ahb_hresetn),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  calw_sync u_clear_ack_sync (
    .clk      (hclk),
    .rst_n    (ahb_hresetn),
    .async_in (clear_ack),
    .sync_out (clear_ack_sync)
  );

  calw_sync u_configured_sync (
    .clk      (hclk),
    .rst_n    (ahb_hresetn),
    .async_in (configured),
    .sync_out (configured_sync)
  );

  calw_sync u_status_toggle_sync (
    .clk      (hclk),
    .rst_n    (ahb_hresetn),
    .async_in (status_toggle),
    .sync_out (status_toggle_sync)
  );

  // A fabric reset raises clear and withdraws the offer but leaves the
  // snapshot as it is, so an offer that the core is copying stays stable. The
  // core either finished that copy before it saw clear or drops the offer and
  // holds ack at 0. Offers resume only after clear_ack has risen and fallen
  // again, so a clear_ack left over from an earlier reset cannot let an offer
  // overtake the clear, and the defaults that the reset left pending follow.
  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      clear   <= 1'b1;
      aligned <= 1'b0;
    end else begin
      if (clear_ack_sync) begin
        clear <= 1'b0;
      end
      if (!clear && !clear_ack_sync) begin
        aligned <= 1'b1;
      end
    end
  end

  // Offer a new snapshot when the last one has returned. Without pending
  // writes a request from the core gets the snapshot as it stands, which
  // holds the last applied values.
  assign offer_idle     = aligned & (offer == ack_sync);
  assign take           = offer_idle & (pending | ~configured_sync);
  assign snapshot_taken = offer_idle & pending;
  assign in_flight      = aligned & (offer != ack_sync);

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      offer <= 1'b0;
    end else if (take) begin
      offer <= ~offer;
    end
  end

  // The snapshot has no reset, so that a fabric reset cannot change it under a
  // core that is copying it.
  calw_clock_gate u_gate_snapshot (
    .clk         (hclk),
    .enable      (snapshot_taken),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= bank;
  end

  // Take each status snapshot that the core sends
  assign status_take = aligned & (status_toggle_sync != status_seen);

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      status_seen <= 1'b0;
    end else if (status_take) begin
      status_seen <= status_toggle_sync;
    end
  end

  calw_clock_gate u_gate_status_copy (
    .clk         (hclk),
    .enable      (status_take),
    .test_enable (scan_en),
    .gated_clk   (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      status_taken <= '0;
    end else begin
      status_taken <= status_hold;
    end
  end

  assign status_copy = status_taken;

  // Core clock

  // These synchronizers have no reset, so that they follow the fabric through
  // a core reset and show no stale offer when the core comes out of it.
  calw_sync u_offer_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (offer),
    .sync_out (offer_sync)
  );

  calw_sync u_clear_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (clear),
    .sync_out (clear_sync)
  );

  calw_sync u_status_seen_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (status_seen),
    .sync_out (status_seen_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign clearing = clear_sync;

  // Copy an open offer once out of reset and outside a clear
  assign copy           = running & ~clear_sync & (offer_sync != ack);
  assign status_capture = running & ~clear_sync & (status_seen_sync == status_toggle);

  // ack, clear_ack and status_toggle follow clear and never rst_n, so a core
  // reset makes no false toggle. An offer still open after a core reset is
  // copied from the unchanged snapshot, and one already acknowledged is
  // followed by a new offer, because configured is low. The status hold
  // register keeps its value, so a status copy in flight reads stable data.
  // When both resets meet, clear aligns ack whether or not the core is in
  // reset, and the core copies nothing before both have ended. At power-on
  // these flops start unknown, so the fabric reset must reach the core before
  // rst_n is released.
  always_ff @(posedge clk) begin
    clear_ack <= clear_sync;
    if (clear_sync) begin
      ack           <= 1'b0;
      status_toggle <= 1'b0;
    end else begin
      ack           <= ack ^ copy;
      status_toggle <= status_toggle ^ status_capture;
    end
  end

  calw_clock_gate u_gate_cfg_next (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (cfg_next_clk)
  );

  always_ff @(posedge cfg_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_next <= CONFIG_DEFAULT;
    end else begin
      cfg_next <= snapshot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (copy) begin
      configured <= 1'b1;
    end
  end

  calw_clock_gate u_gate_status_hold (
    .clk         (clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= status;
  end

endmodule
