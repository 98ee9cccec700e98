// Dose cache lookup. A keyed placement reads the tags of its set from both
// ways, the read data is registered with every newer allocation merged in,
// and the next cycle decides hit or miss, updates valid and LRU, allocates on
// a miss and pushes the placement into an eight-entry queue to the emitter.
// The queue head is a register that a push into an empty queue loads
// directly, so a placement decided in one cycle is offered in the next.
module cax_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        key_valid,
  output logic        key_ready,
  input  logic [59:0] key_value,
  input  logic [5:0]  key_set,
  input  logic [23:0] key_x,
  input  logic [23:0] key_y,
  input  logic [8:0]  key_base,
  input  logic [5:0]  key_count,
  input  logic        key_last,
  input  logic        key_stale,

  output logic        queue_valid,
  input  logic        queue_ready,
  output logic [6:0]  queue_entry,
  output logic        queue_miss,
  output logic [59:0] queue_key,
  output logic [23:0] queue_x,
  output logic [23:0] queue_y,
  output logic [8:0]  queue_base,
  output logic [5:0]  queue_count,
  output logic        queue_last,

  // Tag words hold the key in bits 59:0 and zero above.
  output logic        tag0_read_enable,
  output logic [5:0]  tag0_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tag0_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        tag0_write_enable,
  output logic [5:0]  tag0_write_address,
  output logic [63:0] tag0_write_data,
  output logic        tag1_read_enable,
  output logic [5:0]  tag1_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tag1_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        tag1_write_enable,
  output logic [5:0]  tag1_write_address,
  output logic [63:0] tag1_write_data,

  input  logic        tables_changed,
  input  logic        cfg_flush,

  output logic        count_hit,
  output logic        count_miss,
  output logic        lookup_busy
);

  localparam int WORD_BITS = 132;
  localparam int SLOTS = 7;

  // Read stage: the tag data of this placement is on the register file outputs
  logic        read_valid;
  logic [59:0] read_key;
  logic [5:0]  read_set;
  logic [23:0] read_x;
  logic [23:0] read_y;
  logic [8:0]  read_base;
  logic [5:0]  read_count;
  logic        read_last;
  logic        read_stale;

  // Decision stage with its registered tag data
  logic        decide_valid;
  logic [59:0] decide_key;
  logic [5:0]  decide_set;
  logic [23:0] decide_x;
  logic [23:0] decide_y;
  logic [8:0]  decide_base;
  logic [5:0]  decide_count;
  logic        decide_last;
  logic        decide_stale;
  logic [59:0] decide_tag0;
  logic [59:0] decide_tag1;

  // Allocation of the cycle before
  logic [1:0]  last_allocate;
  logic [5:0]  last_set;
  logic [59:0] last_key;

  // Cache state
  logic [63:0] valid0;
  logic [63:0] valid1;
  logic [63:0] lru;

  // Placement queue
  logic                 head_valid;
  logic [WORD_BITS-1:0] head_word;
  logic [2:0]           stored;
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [WORD_BITS-1:0] slot_word [SLOTS];

  logic full;
  logic decide_free;
  logic push;
  logic read_advance;
  logic read_hold;
  logic accept;

  // Stage control
  assign full = head_valid & (stored == 3'(SLOTS));
  assign decide_free = ~decide_valid | ~full;
  assign push = decide_valid & ~full;
  assign read_advance = read_valid & decide_free;
  assign read_hold = read_valid & ~decide_free;
  assign key_ready = ~read_valid | decide_free;
  assign accept = key_valid & key_ready;

  // Tag read. A held placement reads its set again every cycle, because the
  // register file output is undefined after a cycle without a read.
  logic [5:0] tag_read_address;

  assign tag_read_address = read_hold ? read_set : key_set;
  assign tag0_read_enable = read_hold | key_valid;
  assign tag0_read_address = tag_read_address;
  assign tag1_read_enable = read_hold | key_valid;
  assign tag1_read_address = tag_read_address;

  // Hit decision
  logic       set_valid0;
  logic       set_valid1;
  logic       set_lru;
  logic       hit0;
  logic       hit1;
  logic       hit;
  logic       victim;
  logic       way;
  logic       allocate;
  logic [1:0] allocate_way;

  assign set_valid0 = valid0[decide_set];
  assign set_valid1 = valid1[decide_set];
  assign set_lru = lru[decide_set];
  assign hit0 = set_valid0 & (decide_tag0 == decide_key) & ~decide_stale;
  assign hit1 = set_valid1 & (decide_tag1 == decide_key) & ~decide_stale;
  assign hit = hit0 | hit1;
  assign victim = set_valid0 & (~set_valid1 | set_lru);
  assign way = hit ? hit1 : victim;
  assign allocate = push & ~hit;
  assign allocate_way[0] = allocate & ~victim;
  assign allocate_way[1] = allocate & victim;

  // Tag write, straight from the decision. Registering the enable would put
  // one more allocation in flight that the read stage must merge, and cost a
  // second copy of the merge below.
  assign tag0_write_enable = allocate_way[0];
  assign tag0_write_address = decide_set;
  assign tag0_write_data = {4'b0, decide_key};
  assign tag1_write_enable = allocate_way[1];
  assign tag1_write_address = decide_set;
  assign tag1_write_data = {4'b0, decide_key};

  // Tag data into the decision stage. The read missed the allocation of the
  // cycle before (a read and a write of one word at one edge return the old
  // word) and that of this cycle, so both are merged here, the late one last.
  logic        last_same_set;
  logic        decide_same_set;
  logic [59:0] merged_tag0;
  logic [59:0] merged_tag1;
  logic [59:0] next_tag0;
  logic [59:0] next_tag1;

  assign last_same_set = last_set == read_set;
  assign decide_same_set = decide_set == read_set;
  assign merged_tag0 = last_allocate[0] & last_same_set ? last_key : tag0_read_data[59:0];
  assign merged_tag1 = last_allocate[1] & last_same_set ? last_key : tag1_read_data[59:0];
  assign next_tag0 = allocate_way[0] & decide_same_set ? decide_key : merged_tag0;
  assign next_tag1 = allocate_way[1] & decide_same_set ? decide_key : merged_tag1;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      if (accept) begin
        read_valid <= 1'b1;
      end else if (read_advance) begin
        read_valid <= 1'b0;
      end
      if (read_advance) begin
        decide_valid <= 1'b1;
      end else if (push) begin
        decide_valid <= 1'b0;
      end
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (accept) begin
      read_key <= key_value;
      read_set <= key_set;
      read_x <= key_x;
      read_y <= key_y;
      read_base <= key_base;
      read_count <= key_count;
      read_last <= key_last;
      read_stale <= key_stale | tables_changed;
    end else begin
      read_stale <= read_stale | tables_changed;
    end
  end

  // Decision stage
  always_ff @(posedge clk) begin
    if (read_advance) begin
      decide_key <= read_key;
      decide_set <= read_set;
      decide_x <= read_x;
      decide_y <= read_y;
      decide_base <= read_base;
      decide_count <= read_count;
      decide_last <= read_last;
      decide_stale <= read_stale | tables_changed;
      decide_tag0 <= next_tag0;
      decide_tag1 <= next_tag1;
    end else begin
      decide_stale <= decide_stale | tables_changed;
    end
  end

  // Last allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_allocate <= 2'b0;
    end else begin
      last_allocate <= allocate_way;
    end
  end

  always_ff @(posedge clk) begin
    last_set <= decide_set;
    last_key <= decide_key;
  end

  // Valid and LRU. A clear in the cycle of an allocation wins, so that entry
  // stays invalid. A stale placement allocates but leaves its way invalid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= '0;
      valid1 <= '0;
    end else if (tables_changed | cfg_flush) begin
      valid0 <= '0;
      valid1 <= '0;
    end else begin
      if (allocate_way[0]) begin
        valid0[decide_set] <= ~decide_stale;
      end
      if (allocate_way[1]) begin
        valid1[decide_set] <= ~decide_stale;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else if (push) begin
      lru[decide_set] <= ~way;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_hit <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      count_hit <= push & hit;
      count_miss <= push & ~hit;
    end
  end

  assign lookup_busy = read_valid | decide_valid | head_valid;

  // Placement queue: head register and seven slots in a ring
  logic [WORD_BITS-1:0] push_word;
  logic                 pop;
  logic                 head_open;
  logic                 refill;
  logic                 bypass;
  logic                 slot_write;
  logic [2:0]           write_next;
  logic [2:0]           read_next;

  assign push_word = {decide_set, way, ~hit, decide_key, decide_x, decide_y, decide_base, decide_count, decide_last};
  assign pop = head_valid & queue_ready;
  assign head_open = ~head_valid | pop;
  assign refill = head_open & (stored != 3'd0);
  assign bypass = head_open & (stored == 3'd0) & push;
  assign slot_write = push & ~bypass;
  assign write_next = write_pointer == 3'(SLOTS - 1) ? 3'd0 : write_pointer + 3'd1;
  assign read_next = read_pointer == 3'(SLOTS - 1) ? 3'd0 : read_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      stored <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (head_open) begin
        head_valid <= refill | bypass;
      end
      if (slot_write & ~refill) begin
        stored <= stored + 3'd1;
      end else if (refill & ~slot_write) begin
        stored <= stored - 3'd1;
      end
      if (slot_write) begin
        write_pointer <= write_next;
      end
      if (refill) begin
        read_pointer <= read_next;
      end
    end
  end

  // Head register
  logic head_clock;

  cax_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (refill | bypass),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_word <= refill ? slot_word[read_pointer] : push_word;
  end

  // Slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clock;
    logic [WORD_BITS-1:0] word;

    cax_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write & (write_pointer == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      word <= push_word;
    end

    assign slot_word[i] = word;
  end

  assign queue_valid = head_valid;
  assign {queue_entry, queue_miss, queue_key, queue_x, queue_y, queue_base, queue_count, queue_last} = head_word;

endmodule
