// The emitter beside its copy with one inverted dose-row bit, on the same free inputs
module emitter_miter #(
  parameter int BYTE = 4
) (
  input logic clk
);

  // Inputs, free in every cycle and shared by both copies
  (* anyseq *) logic         rst_n;
  (* anyseq *) logic         port_rst_n;
  (* anyseq *) logic         scan_en;
  (* anyseq *) logic         queue_valid;
  (* anyseq *) logic [6:0]   queue_entry;
  (* anyseq *) logic         queue_miss;
  (* anyseq *) logic [59:0]  queue_key;
  (* anyseq *) logic [23:0]  queue_x;
  (* anyseq *) logic [23:0]  queue_y;
  (* anyseq *) logic [8:0]   queue_base;
  (* anyseq *) logic [5:0]   queue_count;
  (* anyseq *) logic         queue_last;
  (* anyseq *) logic [1:0]   shot_load;
  (* anyseq *) logic [7:0]   shot_load_address;
  (* anyseq *) logic [63:0]  shot_load_data;
  (* anyseq *) logic [63:0]  shot0_read_data;
  (* anyseq *) logic [63:0]  shot1_read_data;
  (* anyseq *) logic [127:0] dose0_read_data;
  (* anyseq *) logic [127:0] dose1_read_data;
  (* anyseq *) logic [15:0]  lane_dose;
  (* anyseq *) logic         shot_tready;

  // Outputs of both copies
  logic         original_queue_ready,        mutant_queue_ready;
  logic         original_shot0_enable,       mutant_shot0_enable;
  logic         original_shot0_write_enable, mutant_shot0_write_enable;
  logic [7:0]   original_shot0_address,      mutant_shot0_address;
  logic [63:0]  original_shot0_write_data,   mutant_shot0_write_data;
  logic         original_shot1_enable,       mutant_shot1_enable;
  logic         original_shot1_write_enable, mutant_shot1_write_enable;
  logic [7:0]   original_shot1_address,      mutant_shot1_address;
  logic [63:0]  original_shot1_write_data,   mutant_shot1_write_data;
  logic         original_dose0_enable,       mutant_dose0_enable;
  logic         original_dose0_write_enable, mutant_dose0_write_enable;
  logic [7:0]   original_dose0_address,      mutant_dose0_address;
  logic [127:0] original_dose0_write_data,   mutant_dose0_write_data;
  logic         original_dose1_enable,       mutant_dose1_enable;
  logic         original_dose1_write_enable, mutant_dose1_write_enable;
  logic [7:0]   original_dose1_address,      mutant_dose1_address;
  logic [127:0] original_dose1_write_data,   mutant_dose1_write_data;
  logic         original_lane_enable,        mutant_lane_enable;
  logic [15:0]  original_lane_base_dose,     mutant_lane_base_dose;
  logic [3:0]   original_lane_weight_class,  mutant_lane_weight_class;
  logic [53:0]  original_lane_taps,          mutant_lane_taps;
  logic [191:0] original_shot_tdata,         mutant_shot_tdata;
  logic [23:0]  original_shot_tkeep,         mutant_shot_tkeep;
  logic         original_shot_tlast,         mutant_shot_tlast;
  logic         original_shot_tvalid,        mutant_shot_tvalid;
  logic [1:0]   original_count_shots,        mutant_count_shots;
  logic         original_emitter_busy,       mutant_emitter_busy;

  cax_emitter original (
    .clk                (clk),
    .rst_n              (rst_n),
    .port_rst_n         (port_rst_n),
    .scan_en            (scan_en),
    .queue_valid        (queue_valid),
    .queue_ready        (original_queue_ready),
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
    .shot0_enable       (original_shot0_enable),
    .shot0_write_enable (original_shot0_write_enable),
    .shot0_address      (original_shot0_address),
    .shot0_write_data   (original_shot0_write_data),
    .shot0_read_data    (shot0_read_data),
    .shot1_enable       (original_shot1_enable),
    .shot1_write_enable (original_shot1_write_enable),
    .shot1_address      (original_shot1_address),
    .shot1_write_data   (original_shot1_write_data),
    .shot1_read_data    (shot1_read_data),
    .dose0_enable       (original_dose0_enable),
    .dose0_write_enable (original_dose0_write_enable),
    .dose0_address      (original_dose0_address),
    .dose0_write_data   (original_dose0_write_data),
    .dose0_read_data    (dose0_read_data),
    .dose1_enable       (original_dose1_enable),
    .dose1_write_enable (original_dose1_write_enable),
    .dose1_address      (original_dose1_address),
    .dose1_write_data   (original_dose1_write_data),
    .dose1_read_data    (dose1_read_data),
    .lane_enable        (original_lane_enable),
    .lane_base_dose     (original_lane_base_dose),
    .lane_weight_class  (original_lane_weight_class),
    .lane_taps          (original_lane_taps),
    .lane_dose          (lane_dose),
    .shot_tdata         (original_shot_tdata),
    .shot_tkeep         (original_shot_tkeep),
    .shot_tlast         (original_shot_tlast),
    .shot_tvalid        (original_shot_tvalid),
    .shot_tready        (shot_tready),
    .count_shots        (original_count_shots),
    .emitter_busy       (original_emitter_busy)
  );

  cax_emitter_mutant mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .port_rst_n         (port_rst_n),
    .scan_en            (scan_en),
    .queue_valid        (queue_valid),
    .queue_ready        (mutant_queue_ready),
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
    .shot0_enable       (mutant_shot0_enable),
    .shot0_write_enable (mutant_shot0_write_enable),
    .shot0_address      (mutant_shot0_address),
    .shot0_write_data   (mutant_shot0_write_data),
    .shot0_read_data    (shot0_read_data),
    .shot1_enable       (mutant_shot1_enable),
    .shot1_write_enable (mutant_shot1_write_enable),
    .shot1_address      (mutant_shot1_address),
    .shot1_write_data   (mutant_shot1_write_data),
    .shot1_read_data    (shot1_read_data),
    .dose0_enable       (mutant_dose0_enable),
    .dose0_write_enable (mutant_dose0_write_enable),
    .dose0_address      (mutant_dose0_address),
    .dose0_write_data   (mutant_dose0_write_data),
    .dose0_read_data    (dose0_read_data),
    .dose1_enable       (mutant_dose1_enable),
    .dose1_write_enable (mutant_dose1_write_enable),
    .dose1_address      (mutant_dose1_address),
    .dose1_write_data   (mutant_dose1_write_data),
    .dose1_read_data    (dose1_read_data),
    .lane_enable        (mutant_lane_enable),
    .lane_base_dose     (mutant_lane_base_dose),
    .lane_weight_class  (mutant_lane_weight_class),
    .lane_taps          (mutant_lane_taps),
    .lane_dose          (lane_dose),
    .shot_tdata         (mutant_shot_tdata),
    .shot_tkeep         (mutant_shot_tkeep),
    .shot_tlast         (mutant_shot_tlast),
    .shot_tvalid        (mutant_shot_tvalid),
    .shot_tready        (shot_tready),
    .count_shots        (mutant_count_shots),
    .emitter_busy       (mutant_emitter_busy)
  );

  // Count (shots minus one) of the last placement taken. A fill holds off the next take
  // until its last row is written, so this is the cell of the row being written. Bank 1
  // holds slots 0 to count / 2 of a cell.
  logic [5:0] cell_count;

  always @(posedge clk) begin
    if (queue_valid && original_queue_ready) begin
      cell_count <= queue_count;
    end
  end

  // Slot of the compared byte in the row being written
  localparam logic [127:0] BYTE_MASK = 128'hFF << (8 * BYTE);
  logic [4:0] write_slot;
  logic       byte_differs;

  assign write_slot = {original_dose1_address[0], 4'(BYTE)};
  assign byte_differs = |((original_dose1_write_data ^ mutant_dose1_write_data) & BYTE_MASK);

  always @* begin
    // Handshakes, SRAM ports and lanes
    assert (original_queue_ready == mutant_queue_ready);
    assert ({original_shot0_enable, original_shot0_write_enable, original_shot0_address,
             original_shot0_write_data} ==
            {mutant_shot0_enable, mutant_shot0_write_enable, mutant_shot0_address,
             mutant_shot0_write_data});
    assert ({original_shot1_enable, original_shot1_write_enable, original_shot1_address,
             original_shot1_write_data} ==
            {mutant_shot1_enable, mutant_shot1_write_enable, mutant_shot1_address,
             mutant_shot1_write_data});
    assert ({original_dose0_enable, original_dose0_write_enable, original_dose0_address,
             original_dose0_write_data} ==
            {mutant_dose0_enable, mutant_dose0_write_enable, mutant_dose0_address,
             mutant_dose0_write_data});
    assert ({original_dose1_enable, original_dose1_write_enable, original_dose1_address} ==
            {mutant_dose1_enable, mutant_dose1_write_enable, mutant_dose1_address});
    assert ({original_lane_enable, original_lane_base_dose, original_lane_weight_class,
             original_lane_taps} ==
            {mutant_lane_enable, mutant_lane_base_dose, mutant_lane_weight_class,
             mutant_lane_taps});

    // Stream control and events
    assert ({original_shot_tvalid, original_shot_tkeep, original_shot_tlast, original_count_shots,
             original_emitter_busy} ==
            {mutant_shot_tvalid, mutant_shot_tkeep, mutant_shot_tlast, mutant_count_shots,
             mutant_emitter_busy});

    // Kept shots
    if (original_shot_tvalid) begin
      assert (original_shot_tdata[95:0] == mutant_shot_tdata[95:0]);
      if (original_shot_tkeep[12]) begin
        assert (original_shot_tdata[191:96] == mutant_shot_tdata[191:96]);
      end
    end

    // Bank 1 rows: only the compared byte may differ, and only in a row that has no
    // slot there
    assert (((original_dose1_write_data ^ mutant_dose1_write_data) & ~BYTE_MASK) == '0);
    if (original_dose1_write_enable && byte_differs) begin
      assert (write_slot > cell_count[5:1]);
    end
    cover (original_dose1_write_enable && byte_differs);
  end

endmodule
