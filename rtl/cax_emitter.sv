// The emitter reads the shots of each queued placement from both shot-table banks, one slot
// of each bank a cycle, and sends them two a beat in stream order. The bank that feeds shot 0
// of a beat flips whenever an odd placement ends inside a beat, so placements of any length
// pack without a gap. A missing placement is read once into the dose lanes, its doses go out
// with the shot geometry and are packed into its dose rows, and the next placement is not
// read until the last of those rows has been written.
module cax_emitter #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               scan_en,

  input  logic               queue_valid,
  output logic               queue_ready,
  input  logic [6:0]         queue_entry,
  input  logic               queue_miss,
  input  logic [59:0]        queue_key,
  input  logic [23:0]        queue_x,
  input  logic [23:0]        queue_y,
  input  logic [8:0]         queue_base,
  input  logic [5:0]         queue_count,
  input  logic               queue_last,

  input  logic [1:0]         shot_load,
  input  logic [7:0]         shot_load_address,
  input  logic [63:0]        shot_load_data,

  output logic               shot0_enable,
  output logic               shot0_write_enable,
  output logic [7:0]         shot0_address,
  output logic [63:0]        shot0_write_data,
  input  logic [63:0]        shot0_read_data,
  output logic               shot1_enable,
  output logic               shot1_write_enable,
  output logic [7:0]         shot1_address,
  output logic [63:0]        shot1_write_data,
  input  logic [63:0]        shot1_read_data,

  output logic               dose0_enable,
  output logic               dose0_write_enable,
  output logic [7:0]         dose0_address,
  output logic [127:0]       dose0_write_data,
  input  logic [127:0]       dose0_read_data,
  output logic               dose1_enable,
  output logic               dose1_write_enable,
  output logic [7:0]         dose1_address,
  output logic [127:0]       dose1_write_data,
  input  logic [127:0]       dose1_read_data,

  output logic               lane_enable,
  output logic [LANES*8-1:0] lane_base_dose,
  output logic [LANES*2-1:0] lane_weight_class,
  output logic [53:0]        lane_taps,
  input  logic [LANES*8-1:0] lane_dose,

  output logic [191:0]       shot_tdata,
  output logic [23:0]        shot_tkeep,
  output logic               shot_tlast,
  output logic               shot_tvalid,
  input  logic               shot_tready,

  output logic [1:0]         count_shots,
  output logic               emitter_busy
);

  // Register stages of cax_lane
  localparam int LANE_LATENCY = 6;

  // Bank ports as arrays
  logic [1:0][63:0]  shot_read_data;
  logic [1:0][127:0] dose_read_data;

  assign shot_read_data[0] = shot0_read_data;
  assign shot_read_data[1] = shot1_read_data;
  assign dose_read_data[0] = dose0_read_data;
  assign dose_read_data[1] = dose1_read_data;

  // Stall
  logic load_now;
  logic load_last;
  logic skid_valid;
  logic freeze;

  // While frozen every stage holds, and the reads of the beat in the issue stage are
  // repeated, because an SRAM word is only valid in the cycle after its read. A chain
  // write takes the shot port, so it freezes its own cycle and the next, which repeats
  // the reads that the write displaced.
  assign load_now = |shot_load;
  assign freeze = skid_valid | load_now | load_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_last <= 1'b0;
    end else begin
      load_last <= load_now;
    end
  end

  // Placement being read
  logic        current_valid;
  logic        current_miss;
  logic        current_half;
  logic [7:0]  current_base;
  logic [5:0]  current_count;
  logic [5:0]  current_index;
  logic [6:0]  current_entry;
  logic [23:0] current_x;
  logic [23:0] current_y;
  logic [5:0]  current_cell;
  logic        current_last;
  logic [53:0] fill_taps;
  logic        fill_busy;

  // Read view: the open placement, else the queue head
  logic        read_valid;
  logic        read_miss;
  logic        read_half;
  logic [7:0]  read_base;
  logic [5:0]  read_count;
  logic [5:0]  read_index;
  logic [6:0]  read_entry;
  logic [23:0] read_x;
  logic [23:0] read_y;
  logic [5:0]  read_cell;
  logic        read_last;

  assign read_valid = current_valid | (queue_valid & ~fill_busy);
  assign read_miss = current_valid ? current_miss : queue_miss;
  assign read_half = current_valid & current_half;
  assign read_base = current_valid ? current_base : queue_base[8:1];
  assign read_count = current_valid ? current_count : queue_count;
  assign read_index = current_valid ? current_index : 6'd0;
  assign read_entry = current_valid ? current_entry : queue_entry;
  assign read_x = current_valid ? current_x : queue_x;
  assign read_y = current_valid ? current_y : queue_y;
  assign read_cell = current_valid ? current_cell : queue_key[59:54];
  assign read_last = current_valid ? current_last : queue_last;

  // Beat plan
  logic       at_end;
  logic       near_end;
  logic [4:0] slot_one;
  logic [4:0] slot_zero;
  logic       swap;
  logic       join_head;
  logic       pair;
  logic       done;
  logic       take;

  // Shot read_index is the next to go out, as shot 0 of the beat. It comes from bank 1
  // when it is odd, and also when it is the last shot of an odd placement (the pad copy),
  // which leaves bank 0 free to start the next placement in the same beat.
  assign at_end = read_index == read_count;
  assign near_end = read_index + 6'd1 == read_count;
  assign slot_one = read_index[5:1];
  assign slot_zero = read_index[5:1] + 5'(read_index[0]);
  assign swap = read_index[0] | at_end;
  assign join_head = current_valid & ~current_miss & at_end & queue_valid & ~queue_miss;
  assign pair = ~at_end | join_head;

  always_comb begin
    if (read_miss && LANES == 1) begin
      done = read_half & (at_end | near_end);
    end else begin
      done = at_end | near_end;
    end
  end

  assign take = ~freeze & ((~current_valid & read_valid) | join_head);
  assign queue_ready = take;

  // New reads
  logic [1:0]       new_read;
  logic [1:0][7:0]  new_address;
  logic [1:0]       new_dose_read;
  logic [1:0][7:0]  new_dose_address;

  always_comb begin
    new_read = 2'b00;
    if (read_valid) begin
      if (!read_miss) begin
        new_read[1] = 1'b1;
        new_read[0] = pair;
      end else if (LANES == 1) begin
        new_read[1] = read_half;
        new_read[0] = ~read_half;
      end else begin
        new_read = 2'b11;
      end
    end
  end

  assign new_address[1] = read_base + 8'(slot_one);
  assign new_address[0] = join_head ? queue_base[8:1] : read_base + 8'(slot_zero);

  // A dose row is read when a bank starts a placement or crosses into its second row.
  assign new_dose_read[1] = read_valid & ~read_miss & (slot_one[3:0] == 4'd0);
  assign new_dose_read[0] = read_valid & ~read_miss & (join_head | (~at_end & (slot_zero[3:0] == 4'd0)));
  assign new_dose_address[1] = {read_entry, slot_one[4]};
  assign new_dose_address[0] = join_head ? {queue_entry, 1'b0} : {read_entry, slot_zero[4]};

  // Open placement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_half <= 1'b0;
    end else if (!freeze && read_valid) begin
      if (join_head) begin
        current_valid <= queue_count != 6'd0;
      end else begin
        current_valid <= ~done;
      end
      current_half <= (LANES == 1) & read_miss & ~read_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && read_valid) begin
      if (join_head) begin
        current_index <= 6'd1;
      end else if (LANES == 1 && read_miss && !read_half) begin
        current_index <= read_index;
      end else begin
        current_index <= read_index + 6'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_miss <= queue_miss;
      current_base <= queue_base[8:1];
      current_count <= queue_count;
      current_entry <= queue_entry;
      current_x <= queue_x;
      current_y <= queue_y;
      current_cell <= queue_key[59:54];
      current_last <= queue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take && queue_miss) begin
      fill_taps <= queue_key[53:0];
    end
  end

  // Issue stage
  logic             issue_valid;
  logic             issue_miss;
  logic             issue_half;
  logic             issue_pair;
  logic             issue_swap;
  logic [1:0]       issue_read;
  logic [1:0][7:0]  issue_address;
  logic [1:0]       issue_dose_read;
  logic [1:0][7:0]  issue_dose_address;
  logic [1:0][3:0]  issue_byte;
  logic [1:0][23:0] issue_x;
  logic [1:0][23:0] issue_y;
  logic [1:0][5:0]  issue_cell;
  logic [1:0]       issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_read <= 2'b00;
      issue_dose_read <= 2'b00;
    end else if (!freeze) begin
      issue_valid <= read_valid;
      issue_read <= new_read;
      issue_dose_read <= new_dose_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && read_valid) begin
      issue_miss <= read_miss;
      issue_half <= read_half;
      issue_pair <= pair;
      issue_swap <= swap;
      issue_address <= new_address;
      issue_dose_address <= new_dose_address;
      issue_byte[1] <= slot_one[3:0];
      issue_x[1] <= read_x;
      issue_y[1] <= read_y;
      issue_cell[1] <= read_cell;
      issue_last[1] <= read_last & (swap ? at_end : near_end);
      if (join_head) begin
        issue_byte[0] <= 4'd0;
        issue_x[0] <= queue_x;
        issue_y[0] <= queue_y;
        issue_cell[0] <= queue_key[59:54];
        issue_last[0] <= queue_last & (queue_count == 6'd0);
      end else begin
        issue_byte[0] <= slot_zero[3:0];
        issue_x[0] <= read_x;
        issue_y[0] <= read_y;
        issue_cell[0] <= read_cell;
        issue_last[0] <= read_last & swap & near_end;
      end
    end
  end

  // Data stage
  logic             data_valid;
  logic             data_miss;
  logic             data_half;
  logic             data_pair;
  logic             data_swap;
  logic [1:0][3:0]  data_byte;
  logic [1:0][23:0] data_x;
  logic [1:0][23:0] data_y;
  logic [1:0][5:0]  data_cell;
  logic [1:0]       data_last;
  logic [1:0][63:0] data_shot;
  // A dose row is held as sixteen bytes, so that a fill writes its byte by index. A
  // variable +: write into a flat row becomes a select at a negative offset in the
  // Verilog that Yosys writes, and Verilator reads that offset as zero.
  logic [1:0][15:0][7:0] data_dose_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else if (!freeze) begin
      data_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && issue_valid) begin
      data_miss <= issue_miss;
      data_half <= issue_half;
      data_pair <= issue_pair;
      data_swap <= issue_swap;
      data_byte <= issue_byte;
      data_x <= issue_x;
      data_y <= issue_y;
      data_cell <= issue_cell;
      data_last <= issue_last;
    end
  end

  // Fill output, defined further down
  logic [1:0]       fill_item;
  logic [1:0][7:0]  fill_dose;
  logic [4:0]       fill_slot;

  // The dose row register holds the row read for a hit, and packs the doses of a fill
  // on their way back to the dose bank. The two uses never overlap because nothing is
  // read while a fill is in flight.
  for (genvar k = 0; k < 2; k++) begin : g_bank_data
    always_ff @(posedge clk) begin
      if (!freeze && issue_read[k]) begin
        data_shot[k] <= shot_read_data[k];
      end
    end

    always_ff @(posedge clk) begin
      if (!freeze) begin
        if (issue_dose_read[k]) begin
          data_dose_row[k] <= dose_read_data[k];
        end else if (fill_item[k]) begin
          data_dose_row[k][fill_slot[3:0]] <= fill_dose[k];
        end
      end
    end
  end

  // Lane feed, with the shot geometry travelling beside the lanes
  logic                                     fill_enter;
  logic                                     fill_clk;
  logic [LANE_LATENCY-1:0]                  fill_valid;
  logic [LANE_LATENCY-1:0][LANES-1:0][51:0] fill_geometry;

  assign fill_enter = data_valid & data_miss;
  assign lane_enable = ~freeze & (fill_enter | (|fill_valid));
  assign lane_taps = fill_taps;

  cax_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  if (LANES == 1) begin : g_feed_one
    logic [63:0] feed_shot;

    assign feed_shot = data_half ? data_shot[1] : data_shot[0];
    assign lane_base_dose = feed_shot[59:52];
    assign lane_weight_class = feed_shot[61:60];

    always_ff @(posedge fill_clk) begin
      fill_geometry[0][0] <= feed_shot[51:0];
    end
  end else begin : g_feed_two
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign lane_base_dose[8*k +: 8] = data_shot[k][59:52];
      assign lane_weight_class[2*k +: 2] = data_shot[k][61:60];

      always_ff @(posedge fill_clk) begin
        fill_geometry[0][k] <= data_shot[k][51:0];
      end
    end
  end

  for (genvar s = 1; s < LANE_LATENCY; s++) begin : g_fill_stage
    always_ff @(posedge fill_clk) begin
      fill_geometry[s] <= fill_geometry[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else if (!freeze) begin
      fill_valid <= {fill_valid[LANE_LATENCY-2:0], fill_enter};
    end
  end

  // Fill results
  logic       fill_out;
  logic       slot_last;
  logic       row_full;
  logic       fill_beat;
  logic       fill_pair;
  logic [1:0] fill_shot_last;
  logic [1:0][51:0] fill_shot_geometry;
  logic [1:0][7:0]  fill_shot_dose;
  logic [1:0] write_pending;
  logic [1:0] write_half;

  assign fill_out = fill_valid[LANE_LATENCY-1];
  assign slot_last = fill_slot == current_count[5:1];
  assign row_full = (&fill_slot[3:0]) | slot_last;
  assign fill_pair = {fill_slot, 1'b1} <= current_count;
  assign fill_shot_last[0] = current_last & ({fill_slot, 1'b0} == current_count);
  assign fill_shot_last[1] = current_last & ({fill_slot, 1'b1} == current_count);

  // With one lane the slots of bank 0 and bank 1 alternate, and the bank-0 result waits
  // in a pair register for its partner.
  if (LANES == 1) begin : g_pair_one
    logic        fill_toggle;
    logic [51:0] pair_geometry;
    logic [7:0]  pair_dose;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_toggle <= 1'b0;
      end else if (!freeze && fill_out) begin
        fill_toggle <= ~fill_toggle;
      end
    end

    always_ff @(posedge clk) begin
      if (!freeze && fill_item[0]) begin
        pair_geometry <= fill_geometry[LANE_LATENCY-1][0];
        pair_dose <= lane_dose;
      end
    end

    assign fill_item[0] = fill_out & ~fill_toggle;
    assign fill_item[1] = fill_out & fill_toggle;
    assign fill_dose[0] = lane_dose;
    assign fill_dose[1] = lane_dose;
    assign fill_beat = fill_item[1];
    assign fill_shot_geometry[0] = pair_geometry;
    assign fill_shot_geometry[1] = fill_geometry[LANE_LATENCY-1][0];
    assign fill_shot_dose[0] = pair_dose;
    assign fill_shot_dose[1] = lane_dose;
  end else begin : g_pair_two
    assign fill_item = {fill_out, fill_out};
    assign fill_dose[0] = lane_dose[7:0];
    assign fill_dose[1] = lane_dose[15:8];
    assign fill_beat = fill_out;
    assign fill_shot_geometry[0] = fill_geometry[LANE_LATENCY-1][0];
    assign fill_shot_geometry[1] = fill_geometry[LANE_LATENCY-1][1];
    assign fill_shot_dose = fill_dose;
  end

  // Slot counter and row writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= 5'd0;
    end else if (!freeze && fill_beat) begin
      fill_slot <= slot_last ? 5'd0 : fill_slot + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 2'b00;
    end else begin
      write_pending <= {2{~freeze & row_full}} & fill_item;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!freeze && fill_item[k] && row_full) begin
        write_half[k] <= fill_slot[4];
      end
    end
  end

  assign fill_busy = (issue_valid & issue_miss) | fill_enter | (|fill_valid) | (|write_pending);

  // SRAM ports
  logic [1:0]      read_enable;
  logic [1:0][7:0] read_address;
  logic [1:0]      dose_read_enable;
  logic [1:0][7:0] dose_read_address;

  assign read_enable = load_now ? 2'b00 : (freeze ? issue_read : new_read);
  assign read_address = freeze ? issue_address : new_address;
  assign dose_read_enable = load_now ? 2'b00 : (freeze ? issue_dose_read : new_dose_read);
  assign dose_read_address = freeze ? issue_dose_address : new_dose_address;

  assign shot0_enable = shot_load[0] | read_enable[0];
  assign shot0_write_enable = shot_load[0];
  assign shot0_address = shot_load[0] ? shot_load_address : read_address[0];
  assign shot0_write_data = shot_load_data;
  assign shot1_enable = shot_load[1] | read_enable[1];
  assign shot1_write_enable = shot_load[1];
  assign shot1_address = shot_load[1] ? shot_load_address : read_address[1];
  assign shot1_write_data = shot_load_data;

  assign dose0_enable = write_pending[0] | dose_read_enable[0];
  assign dose0_write_enable = write_pending[0];
  assign dose0_address = write_pending[0] ? {current_entry, write_half[0]} : dose_read_address[0];
  assign dose0_write_data = data_dose_row[0];
  assign dose1_enable = write_pending[1] | dose_read_enable[1];
  assign dose1_write_enable = write_pending[1];
  assign dose1_address = write_pending[1] ? {current_entry, write_half[1]} : dose_read_address[1];
  assign dose1_write_data = data_dose_row[1];

  // Beat assembly
  logic             hit_beat;
  logic             beat_valid;
  logic             beat_pair;
  logic             beat_last;
  logic [1:0][82:0] beat_shot;

  assign hit_beat = data_valid & ~data_miss;

  // The origin is added before the source and swap selects, so that their wide
  // fanout runs beside the adders instead of in front of them.
  logic [1:0][82:0] hit_shot;
  logic [1:0][82:0] fill_shot;

  for (genvar k = 0; k < 2; k++) begin : g_hit_shot
    assign hit_shot[k][23:0] = data_x[k] + 24'(data_shot[k][15:0]);
    assign hit_shot[k][47:24] = data_y[k] + 24'(data_shot[k][31:16]);
    assign hit_shot[k][67:48] = data_shot[k][51:32];
    assign hit_shot[k][75:68] = data_dose_row[k][data_byte[k]];
    assign hit_shot[k][81:76] = data_cell[k];
    assign hit_shot[k][82] = data_last[k];
  end

  for (genvar p = 0; p < 2; p++) begin : g_fill_shot
    assign fill_shot[p][23:0] = current_x + 24'(fill_shot_geometry[p][15:0]);
    assign fill_shot[p][47:24] = current_y + 24'(fill_shot_geometry[p][31:16]);
    assign fill_shot[p][67:48] = fill_shot_geometry[p][51:32];
    assign fill_shot[p][75:68] = fill_shot_dose[p];
    assign fill_shot[p][81:76] = current_cell;
    assign fill_shot[p][82] = fill_shot_last[p];
  end

  assign beat_shot[0] = fill_beat ? fill_shot[0] : (data_swap ? hit_shot[1] : hit_shot[0]);
  assign beat_shot[1] = fill_beat ? fill_shot[1] : (data_swap ? hit_shot[0] : hit_shot[1]);

  assign beat_valid = hit_beat | fill_beat;
  assign beat_pair = fill_beat ? fill_pair : data_pair;
  assign beat_last = beat_shot[0][82] | (beat_pair & beat_shot[1][82]);

  // Output register and skid buffer
  logic             accept;
  logic             out_open;
  logic             out_valid;
  logic             out_pair;
  logic             out_last;
  logic [1:0][82:0] out_shot;
  logic             skid_pair;
  logic             skid_last;
  logic [1:0][82:0] skid_shot;

  // shot_tready reaches these enables with no register in between, so the output
  // register refills in the cycle that its beat is taken.
  assign accept = beat_valid & ~freeze;
  assign out_open = shot_tready | ~out_valid;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
      out_pair <= 1'b0;
      out_last <= 1'b0;
    end else if (out_open) begin
      out_valid <= skid_valid | accept;
      if (skid_valid) begin
        out_pair <= skid_pair;
        out_last <= skid_last;
      end else if (accept) begin
        out_pair <= beat_pair;
        out_last <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_open) begin
      if (skid_valid) begin
        out_shot <= skid_shot;
      end else if (accept) begin
        out_shot <= beat_shot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_open) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !out_open) begin
      skid_shot <= beat_shot;
      skid_pair <= beat_pair;
      skid_last <= beat_last;
    end
  end

  assign shot_tvalid = out_valid;
  assign shot_tdata = {13'd0, out_shot[1], 13'd0, out_shot[0]};
  assign shot_tkeep = {{12{out_pair}}, 12'hFFF};
  assign shot_tlast = out_last;

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_shots <= 2'd0;
    end else if (out_valid && shot_tready) begin
      count_shots <= out_pair ? 2'd2 : 2'd1;
    end else begin
      count_shots <= 2'd0;
    end
  end

  assign emitter_busy = current_valid | issue_valid | data_valid | (|fill_valid)
                      | (|write_pending) | out_valid | skid_valid;

  // Fill rows and reads never meet on a dose port
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_pending[0] && dose_read_enable[0]));
      assert (!(write_pending[1] && dose_read_enable[1]));
    end
  end

endmodule
