// Crossings between the fabric clock hclk and the core clock clk. The
// configuration goes to the core as one held word under a four-phase request
// and acknowledge handshake, and snapshots of the counters, error events and
// core state come back the same way, one after another. A receiver
// acknowledges even while its own domain is in reset and then skips only the
// capture, so no handshake waits on a domain in reset. The fabric side sends
// the configuration again whenever the core reports itself unconfigured.
module cax_cdc (
  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_enable,
  output logic [3:0]  cfg_stripe,
  output logic [23:0] cfg_window_x,
  output logic [23:0] cfg_window_y,
  output logic [3:0]  cfg_tile_shift,
  output logic        cfg_flush,
  output logic        cfg_landed,
  input  logic        count_hit,
  input  logic        count_miss,
  input  logic [1:0]  count_shots,
  input  logic        error_busy_load,
  input  logic        error_outside,
  input  logic        error_bad_table,
  input  logic        error_chain_early,
  input  logic        core_busy,

  // fabric side
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        ctrl_enable,
  input  logic [3:0]  stripe,
  input  logic [23:0] window_x,
  input  logic [23:0] window_y,
  input  logic [3:0]  tile_shift,
  input  logic        config_written,
  input  logic        flush_written,
  output logic        core_in_reset,
  output logic        core_ready,
  output logic        snapshot_busy,
  output logic        snapshot_enable,
  output logic [3:0]  snapshot_stripe,
  output logic [3:0]  snapshot_tile_shift,
  output logic [31:0] snapshot_hits,
  output logic [31:0] snapshot_misses,
  output logic [31:0] snapshot_shots,
  output logic [3:0]  errors_arrived
);

  // Fabric side, configuration sender

  logic        core_running;
  logic        core_landed;
  logic        config_acknowledge_synced;
  logic        config_request;
  logic        config_pending;
  logic        flush_pending;
  logic        config_start;
  logic        config_word_enable;
  logic [3:0]  config_word_stripe;
  logic [23:0] config_word_window_x;
  logic [23:0] config_word_window_y;
  logic [3:0]  config_word_tile_shift;
  logic        config_word_flush;
  logic        config_acknowledge;

  cax_sync u_core_reset_sync (
    .clk (hclk),
    .d   (rst_n),
    .q   (core_running)
  );

  cax_sync u_landed_sync (
    .clk (hclk),
    .d   (cfg_landed),
    .q   (core_landed)
  );

  cax_sync u_config_acknowledge_sync (
    .clk (hclk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_synced)
  );

  assign config_start = hrst_n & core_running & ~config_request & ~config_acknowledge_synced
                        & (config_pending | ~core_landed);

  // A write in the cycle of a start is left pending for the next transfer,
  // because the held word takes the register values from before the write.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      config_pending <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      config_pending <= config_written | (config_pending & ~config_start);
      flush_pending <= flush_written | (flush_pending & ~config_start);
    end
  end

  // A fabric reset alone holds the request until it is acknowledged, so the
  // reset never makes a request edge. Only both resets together clear it,
  // which is also what sets it up at power-up.
  always_ff @(posedge hclk) begin
    if (!hrst_n && !core_running) begin
      config_request <= 1'b0;
    end else if (config_acknowledge_synced) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= 1'b1;
    end
  end

  // held word, no reset
  always_ff @(posedge hclk) begin
    if (config_start) begin
      config_word_enable <= ctrl_enable;
      config_word_stripe <= stripe;
      config_word_window_x <= window_x;
      config_word_window_y <= window_y;
      config_word_tile_shift <= tile_shift;
      config_word_flush <= flush_pending;
    end
  end

  assign core_in_reset = ~core_running;
  assign core_ready = core_running & core_landed & ~config_request & ~config_acknowledge_synced
                      & ~config_pending & ~config_written;

  // Core side, configuration receiver

  logic config_request_synced;
  logic config_capture;

  cax_sync u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_synced)
  );

  // The acknowledge has no reset and follows the request in every cycle.
  // A transfer that meets a core reset is acknowledged without a capture and
  // sent again once cfg_landed is seen low.
  always_ff @(posedge clk) begin
    config_acknowledge <= config_request_synced;
  end

  assign config_capture = config_request_synced & ~config_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_stripe <= 4'd0;
      cfg_window_x <= 24'd0;
      cfg_window_y <= 24'd0;
      cfg_tile_shift <= 4'd0;
      cfg_flush <= 1'b0;
      cfg_landed <= 1'b0;
    end else begin
      cfg_flush <= config_capture & config_word_flush;
      if (config_capture) begin
        cfg_enable <= config_word_enable;
        cfg_stripe <= config_word_stripe;
        cfg_window_x <= config_word_window_x;
        cfg_window_y <= config_word_window_y;
        cfg_tile_shift <= config_word_tile_shift;
        cfg_landed <= 1'b1;
      end
    end
  end

  // Core side, counters and error events

  logic        hit_event;
  logic        miss_event;
  logic [1:0]  shot_events;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] shots;
  logic [3:0]  error_events;
  logic [3:0]  errors_unsent;
  logic [3:0]  errors_in_flight;
  logic [3:0]  errors_to_send;

  // Events are registered first so that the adders start from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_event <= 1'b0;
      miss_event <= 1'b0;
      shot_events <= 2'd0;
      hits <= 32'd0;
      misses <= 32'd0;
      shots <= 32'd0;
    end else begin
      hit_event <= count_hit;
      miss_event <= count_miss;
      shot_events <= count_shots;
      hits <= hits + 32'(hit_event);
      misses <= misses + 32'(miss_event);
      shots <= shots + 32'(shot_events);
    end
  end

  assign error_events = {error_chain_early, error_bad_table, error_outside, error_busy_load};

  // Core side, snapshot sender

  logic        fabric_running;
  logic        snapshot_acknowledge_synced;
  logic        snapshot_request;
  logic        snapshot_start;
  logic        snapshot_clean;
  logic [31:0] snapshot_word_hits;
  logic [31:0] snapshot_word_misses;
  logic [31:0] snapshot_word_shots;
  logic [3:0]  snapshot_word_errors;
  logic        snapshot_word_enable;
  logic [3:0]  snapshot_word_stripe;
  logic [3:0]  snapshot_word_tile_shift;
  logic        snapshot_word_busy;
  logic        snapshot_acknowledge;

  cax_sync u_fabric_reset_sync (
    .clk (clk),
    .d   (hrst_n),
    .q   (fabric_running)
  );

  cax_sync u_snapshot_acknowledge_sync (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_synced)
  );

  assign snapshot_start = rst_n & fabric_running & ~snapshot_request & ~snapshot_acknowledge_synced;

  // As on the fabric side, a core reset alone lets the request finish.
  always_ff @(posedge clk) begin
    if (!rst_n && !fabric_running) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_acknowledge_synced) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end
  end

  // A snapshot is known to have landed only if no fabric reset was seen
  // between its start and the next one. Otherwise its error events go out
  // again with the next snapshot, to avoid losing them in the reset. They
  // are kept apart from the held word, which has no reset.
  assign errors_to_send = errors_unsent | (errors_in_flight & {4{~snapshot_clean}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_unsent <= 4'd0;
      errors_in_flight <= 4'd0;
      snapshot_clean <= 1'b1;
    end else if (snapshot_start) begin
      errors_unsent <= error_events;
      errors_in_flight <= errors_to_send;
      snapshot_clean <= 1'b1;
    end else begin
      errors_unsent <= errors_unsent | error_events;
      snapshot_clean <= snapshot_clean & fabric_running;
    end
  end

  // held word, no reset
  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      snapshot_word_hits <= hits;
      snapshot_word_misses <= misses;
      snapshot_word_shots <= shots;
      snapshot_word_errors <= errors_to_send;
      snapshot_word_enable <= cfg_enable;
      snapshot_word_stripe <= cfg_stripe;
      snapshot_word_tile_shift <= cfg_tile_shift;
      snapshot_word_busy <= core_busy;
    end
  end

  // Fabric side, snapshot receiver

  logic snapshot_request_synced;
  logic snapshot_capture;

  cax_sync u_snapshot_request_sync (
    .clk (hclk),
    .d   (snapshot_request),
    .q   (snapshot_request_synced)
  );

  // no reset, as for the configuration acknowledge
  always_ff @(posedge hclk) begin
    snapshot_acknowledge <= snapshot_request_synced;
  end

  assign snapshot_capture = snapshot_request_synced & ~snapshot_acknowledge;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      snapshot_busy <= 1'b0;
      snapshot_enable <= 1'b0;
      snapshot_stripe <= 4'd0;
      snapshot_tile_shift <= 4'd0;
      snapshot_hits <= 32'd0;
      snapshot_misses <= 32'd0;
      snapshot_shots <= 32'd0;
      errors_arrived <= 4'd0;
    end else begin
      errors_arrived <= snapshot_capture ? snapshot_word_errors : 4'd0;

      // The core's values read zero while the core is in reset, so a snapshot taken
      // before the reset never shows through it. Its error events still arrive.
      if (!core_running) begin
        snapshot_busy <= 1'b0;
        snapshot_enable <= 1'b0;
        snapshot_stripe <= 4'd0;
        snapshot_tile_shift <= 4'd0;
        snapshot_hits <= 32'd0;
        snapshot_misses <= 32'd0;
        snapshot_shots <= 32'd0;
      end else if (snapshot_capture) begin
        snapshot_busy <= snapshot_word_busy;
        snapshot_enable <= snapshot_word_enable;
        snapshot_stripe <= snapshot_word_stripe;
        snapshot_tile_shift <= snapshot_word_tile_shift;
        snapshot_hits <= snapshot_word_hits;
        snapshot_misses <= snapshot_word_misses;
        snapshot_shots <= snapshot_word_shots;
      end
    end
  end

endmodule
