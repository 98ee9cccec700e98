// Ercolano-CAX top level, wiring only
module ercolano #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  input  logic [127:0] ref_tdata,
  input  logic         ref_tvalid,
  output logic         ref_tready,

  output logic [191:0] shot_tdata,
  output logic [23:0]  shot_tkeep,
  output logic         shot_tlast,
  output logic         shot_tvalid,
  input  logic         shot_tready,

  input  logic [70:0]  chain_in,
  output logic [70:0]  chain_out,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  // The scan chains are stitched by the flow after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Resets
  logic core_port_rst_n;
  logic core_rst_n;
  logic fabric_port_rst_n;
  logic fabric_rst_n;

  // Configuration
  logic        cfg_enable;
  logic [3:0]  cfg_stripe;
  logic [23:0] cfg_window_x;
  logic [23:0] cfg_window_y;
  logic [3:0]  cfg_tile_shift;
  logic        cfg_flush;
  logic        cfg_landed;

  // Events and busy levels
  logic       count_hit;
  logic       count_miss;
  logic [1:0] count_shots;
  logic       error_busy_load;
  logic       error_outside;
  logic       error_bad_table;
  logic       error_chain_early;
  logic       walker_busy;
  logic       context_busy;
  logic       lookup_busy;
  logic       emitter_busy;
  logic       core_busy;

  // Walker to context
  logic        plc_valid;
  logic        plc_ready;
  logic [23:0] plc_x;
  logic [23:0] plc_y;
  logic [5:0]  plc_cell;
  logic [8:0]  plc_base;
  logic [5:0]  plc_count;
  logic        plc_last;
  logic        plc_stale;

  // Context to lookup
  logic        key_valid;
  logic        key_ready;
  logic [59:0] key_value;
  logic [5:0]  key_set;
  logic [23:0] key_x;
  logic [23:0] key_y;
  logic [8:0]  key_base;
  logic [5:0]  key_count;
  logic        key_last;
  logic        key_stale;

  // Lookup to emitter
  logic        queue_valid;
  logic        queue_ready;
  logic [6:0]  queue_entry;
  logic        queue_miss;
  logic [59:0] queue_key;
  logic [23:0] queue_x;
  logic [23:0] queue_y;
  logic [8:0]  queue_base;
  logic [5:0]  queue_count;
  logic        queue_last;

  // Emitter to lanes
  logic               lane_enable;
  logic [LANES*8-1:0] lane_base_dose;
  logic [LANES*2-1:0] lane_weight_class;
  logic [53:0]        lane_taps;
  logic [LANES*8-1:0] lane_dose;

  // Chain tables and writes
  logic [64*15-1:0] dir_table;
  logic [4*9*8-1:0] weight_table;
  logic [64*10-1:0] corr_table;
  logic             tables_changed;
  logic             density_load;
  logic [7:0]       density_load_address;
  logic [31:0]      density_load_data;
  logic [1:0]       shot_load;
  logic [7:0]       shot_load_address;
  logic [63:0]      shot_load_data;

  // AHB-Lite slave and crossing
  logic        ctrl_enable;
  logic [3:0]  stripe;
  logic [23:0] window_x;
  logic [23:0] window_y;
  logic [3:0]  tile_shift;
  logic        config_written;
  logic        flush_written;
  logic        core_in_reset;
  logic        core_ready;
  logic        snapshot_busy;
  logic        snapshot_enable;
  logic [3:0]  snapshot_stripe;
  logic [3:0]  snapshot_tile_shift;
  logic [31:0] snapshot_hits;
  logic [31:0] snapshot_misses;
  logic [31:0] snapshot_shots;
  logic [3:0]  errors_arrived;

  // SRAM ports
  logic         shot0_enable;
  logic         shot0_write_enable;
  logic [7:0]   shot0_address;
  logic [63:0]  shot0_write_data;
  logic [63:0]  shot0_read_data;
  logic         shot1_enable;
  logic         shot1_write_enable;
  logic [7:0]   shot1_address;
  logic [63:0]  shot1_write_data;
  logic [63:0]  shot1_read_data;
  logic         dose0_enable;
  logic         dose0_write_enable;
  logic [7:0]   dose0_address;
  logic [127:0] dose0_write_data;
  logic [127:0] dose0_read_data;
  logic         dose1_enable;
  logic         dose1_write_enable;
  logic [7:0]   dose1_address;
  logic [127:0] dose1_write_data;
  logic [127:0] dose1_read_data;
  logic         density_enable;
  logic         density_write_enable;
  logic [7:0]   density_address;
  logic [31:0]  density_write_data;
  logic [31:0]  density_read_data;
  logic         tag0_read_enable;
  logic [5:0]   tag0_read_address;
  logic [63:0]  tag0_read_data;
  logic         tag0_write_enable;
  logic [5:0]   tag0_write_address;
  logic [63:0]  tag0_write_data;
  logic         tag1_read_enable;
  logic [5:0]   tag1_read_address;
  logic [63:0]  tag1_read_data;
  logic         tag1_write_enable;
  logic [5:0]   tag1_write_address;
  logic [63:0]  tag1_write_data;

  assign core_busy = walker_busy | context_busy | lookup_busy | emitter_busy;
  assign scan_out = 8'd0;

  // Reset synchronizers
  cax_reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .port_rst_n (core_port_rst_n),
    .rst_n      (core_rst_n)
  );

  cax_reset_sync u_fabric_reset (
    .clk        (hclk),
    .reset_in_n (hresetn),
    .test_mode  (test_mode),
    .port_rst_n (fabric_port_rst_n),
    .rst_n      (fabric_rst_n)
  );

  // Core pipeline
  cax_walker u_walker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_port_rst_n),
    .ref_tdata      (ref_tdata),
    .ref_tvalid     (ref_tvalid),
    .ref_tready     (ref_tready),
    .cfg_enable     (cfg_enable),
    .cfg_landed     (cfg_landed),
    .dir_table      (dir_table),
    .tables_changed (tables_changed),
    .plc_valid      (plc_valid),
    .plc_ready      (plc_ready),
    .plc_x          (plc_x),
    .plc_y          (plc_y),
    .plc_cell       (plc_cell),
    .plc_base       (plc_base),
    .plc_count      (plc_count),
    .plc_last       (plc_last),
    .plc_stale      (plc_stale),
    .walker_busy    (walker_busy)
  );

  cax_context u_context (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .cfg_window_x         (cfg_window_x),
    .cfg_window_y         (cfg_window_y),
    .cfg_tile_shift       (cfg_tile_shift),
    .tables_changed       (tables_changed),
    .plc_valid            (plc_valid),
    .plc_ready            (plc_ready),
    .plc_x                (plc_x),
    .plc_y                (plc_y),
    .plc_cell             (plc_cell),
    .plc_base             (plc_base),
    .plc_count            (plc_count),
    .plc_last             (plc_last),
    .plc_stale            (plc_stale),
    .density_load         (density_load),
    .density_load_address (density_load_address),
    .density_load_data    (density_load_data),
    .density_enable       (density_enable),
    .density_write_enable (density_write_enable),
    .density_address      (density_address),
    .density_write_data   (density_write_data),
    .density_read_data    (density_read_data),
    .key_valid            (key_valid),
    .key_ready            (key_ready),
    .key_value            (key_value),
    .key_set              (key_set),
    .key_x                (key_x),
    .key_y                (key_y),
    .key_base             (key_base),
    .key_count            (key_count),
    .key_last             (key_last),
    .key_stale            (key_stale),
    .error_outside        (error_outside),
    .context_busy         (context_busy)
  );

  cax_lookup u_lookup (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg_flush          (cfg_flush),
    .tables_changed     (tables_changed),
    .key_valid          (key_valid),
    .key_ready          (key_ready),
    .key_value          (key_value),
    .key_set            (key_set),
    .key_x              (key_x),
    .key_y              (key_y),
    .key_base           (key_base),
    .key_count          (key_count),
    .key_last           (key_last),
    .key_stale          (key_stale),
    .tag0_read_enable   (tag0_read_enable),
    .tag0_read_address  (tag0_read_address),
    .tag0_read_data     (tag0_read_data),
    .tag0_write_enable  (tag0_write_enable),
    .tag0_write_address (tag0_write_address),
    .tag0_write_data    (tag0_write_data),
    .tag1_read_enable   (tag1_read_enable),
    .tag1_read_address  (tag1_read_address),
    .tag1_read_data     (tag1_read_data),
    .tag1_write_enable  (tag1_write_enable),
    .tag1_write_address (tag1_write_address),
    .tag1_write_data    (tag1_write_data),
    .queue_valid        (queue_valid),
    .queue_ready        (queue_ready),
    .queue_entry        (queue_entry),
    .queue_miss         (queue_miss),
    .queue_key          (queue_key),
    .queue_x            (queue_x),
    .queue_y            (queue_y),
    .queue_base         (queue_base),
    .queue_count        (queue_count),
    .queue_last         (queue_last),
    .count_hit          (count_hit),
    .count_miss         (count_miss),
    .lookup_busy        (lookup_busy)
  );

  cax_emitter #(
    .LANES (LANES)
  ) u_emitter (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (core_port_rst_n),
    .scan_en            (scan_en),
    .queue_valid        (queue_valid),
    .queue_ready        (queue_ready),
    .queue_entry        (queue_entry),
    .queue_miss         (queue_miss),
    .queue_key          (queue_key),
    .queue_x            (queue_x),
    .queue_y            (queue_y),
    .queue_base         (queue_base),
    .queue_count        (queue_count),
    .queue_last         (queue_last),
    .shot_load          (shot_load),
    .shot_load_address  (shot_load_address),
    .shot_load_data     (shot_load_data),
    .shot0_enable       (shot0_enable),
    .shot0_write_enable (shot0_write_enable),
    .shot0_address      (shot0_address),
    .shot0_write_data   (shot0_write_data),
    .shot0_read_data    (shot0_read_data),
    .shot1_enable       (shot1_enable),
    .shot1_write_enable (shot1_write_enable),
    .shot1_address      (shot1_address),
    .shot1_write_data   (shot1_write_data),
    .shot1_read_data    (shot1_read_data),
    .dose0_enable       (dose0_enable),
    .dose0_write_enable (dose0_write_enable),
    .dose0_address      (dose0_address),
    .dose0_write_data   (dose0_write_data),
    .dose0_read_data    (dose0_read_data),
    .dose1_enable       (dose1_enable),
    .dose1_write_enable (dose1_write_enable),
    .dose1_address      (dose1_address),
    .dose1_write_data   (dose1_write_data),
    .dose1_read_data    (dose1_read_data),
    .lane_enable        (lane_enable),
    .lane_base_dose     (lane_base_dose),
    .lane_weight_class  (lane_weight_class),
    .lane_taps          (lane_taps),
    .lane_dose          (lane_dose),
    .shot_tdata         (shot_tdata),
    .shot_tkeep         (shot_tkeep),
    .shot_tlast         (shot_tlast),
    .shot_tvalid        (shot_tvalid),
    .shot_tready        (shot_tready),
    .count_shots        (count_shots),
    .emitter_busy       (emitter_busy)
  );

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    cax_lane u_dose_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (lane_enable),
      .base_dose    (lane_base_dose[8*k +: 8]),
      .weight_class (lane_weight_class[2*k +: 2]),
      .taps         (lane_taps),
      .weight_table (weight_table),
      .corr_table   (corr_table),
      .dose         (lane_dose[8*k +: 8])
    );
  end

  cax_chain u_chain (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .chain_in             (chain_in),
    .chain_out            (chain_out),
    .cfg_landed           (cfg_landed),
    .cfg_stripe           (cfg_stripe),
    .core_busy            (core_busy),
    .dir_table            (dir_table),
    .weight_table         (weight_table),
    .corr_table           (corr_table),
    .tables_changed       (tables_changed),
    .density_load         (density_load),
    .density_load_address (density_load_address),
    .density_load_data    (density_load_data),
    .shot_load            (shot_load),
    .shot_load_address    (shot_load_address),
    .shot_load_data       (shot_load_data),
    .error_busy_load      (error_busy_load),
    .error_bad_table      (error_bad_table),
    .error_chain_early    (error_chain_early)
  );

  // Control
  cax_cdc u_cdc (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .cfg_enable          (cfg_enable),
    .cfg_stripe          (cfg_stripe),
    .cfg_window_x        (cfg_window_x),
    .cfg_window_y        (cfg_window_y),
    .cfg_tile_shift      (cfg_tile_shift),
    .cfg_flush           (cfg_flush),
    .cfg_landed          (cfg_landed),
    .count_hit           (count_hit),
    .count_miss          (count_miss),
    .count_shots         (count_shots),
    .error_busy_load     (error_busy_load),
    .error_outside       (error_outside),
    .error_bad_table     (error_bad_table),
    .error_chain_early   (error_chain_early),
    .core_busy           (core_busy),
    .hclk                (hclk),
    .hrst_n              (fabric_rst_n),
    .ctrl_enable         (ctrl_enable),
    .stripe              (stripe),
    .window_x            (window_x),
    .window_y            (window_y),
    .tile_shift          (tile_shift),
    .config_written      (config_written),
    .flush_written       (flush_written),
    .core_in_reset       (core_in_reset),
    .core_ready          (core_ready),
    .snapshot_busy       (snapshot_busy),
    .snapshot_enable     (snapshot_enable),
    .snapshot_stripe     (snapshot_stripe),
    .snapshot_tile_shift (snapshot_tile_shift),
    .snapshot_hits       (snapshot_hits),
    .snapshot_misses     (snapshot_misses),
    .snapshot_shots      (snapshot_shots),
    .errors_arrived      (errors_arrived)
  );

  cax_ahb u_ahb (
    .hclk                (hclk),
    .hrst_n              (fabric_rst_n),
    .hport_rst_n         (fabric_port_rst_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .ctrl_enable         (ctrl_enable),
    .stripe              (stripe),
    .window_x            (window_x),
    .window_y            (window_y),
    .tile_shift          (tile_shift),
    .config_written      (config_written),
    .flush_written       (flush_written),
    .core_in_reset       (core_in_reset),
    .core_ready          (core_ready),
    .snapshot_busy       (snapshot_busy),
    .snapshot_enable     (snapshot_enable),
    .snapshot_stripe     (snapshot_stripe),
    .snapshot_tile_shift (snapshot_tile_shift),
    .snapshot_hits       (snapshot_hits),
    .snapshot_misses     (snapshot_misses),
    .snapshot_shots      (snapshot_shots),
    .errors_arrived      (errors_arrived)
  );

  // SRAMs
  cax_sram_1p #(
    .WORDS (256),
    .BITS  (128)
  ) u_dose0 (
    .clk          (clk),
    .enable       (dose0_enable),
    .write_enable (dose0_write_enable),
    .address      (dose0_address),
    .write_data   (dose0_write_data),
    .read_data    (dose0_read_data)
  );

  cax_sram_1p #(
    .WORDS (256),
    .BITS  (128)
  ) u_dose1 (
    .clk          (clk),
    .enable       (dose1_enable),
    .write_enable (dose1_write_enable),
    .address      (dose1_address),
    .write_data   (dose1_write_data),
    .read_data    (dose1_read_data)
  );

  cax_sram_1p #(
    .WORDS (256),
    .BITS  (64)
  ) u_shot0 (
    .clk          (clk),
    .enable       (shot0_enable),
    .write_enable (shot0_write_enable),
    .address      (shot0_address),
    .write_data   (shot0_write_data),
    .read_data    (shot0_read_data)
  );

  cax_sram_1p #(
    .WORDS (256),
    .BITS  (64)
  ) u_shot1 (
    .clk          (clk),
    .enable       (shot1_enable),
    .write_enable (shot1_write_enable),
    .address      (shot1_address),
    .write_data   (shot1_write_data),
    .read_data    (shot1_read_data)
  );

  cax_sram_1p #(
    .WORDS (256),
    .BITS  (32)
  ) u_density (
    .clk          (clk),
    .enable       (density_enable),
    .write_enable (density_write_enable),
    .address      (density_address),
    .write_data   (density_write_data),
    .read_data    (density_read_data)
  );

  cax_sram_1r1w #(
    .WORDS (64),
    .BITS  (64)
  ) u_tag0 (
    .clk           (clk),
    .read_enable   (tag0_read_enable),
    .read_address  (tag0_read_address),
    .read_data     (tag0_read_data),
    .write_enable  (tag0_write_enable),
    .write_address (tag0_write_address),
    .write_data    (tag0_write_data)
  );

  cax_sram_1r1w #(
    .WORDS (64),
    .BITS  (64)
  ) u_tag1 (
    .clk           (clk),
    .read_enable   (tag1_read_enable),
    .read_address  (tag1_read_address),
    .read_data     (tag1_read_data),
    .write_enable  (tag1_write_enable),
    .write_address (tag1_write_address),
    .write_data    (tag1_write_data)
  );

endmodule
