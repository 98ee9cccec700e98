// Four-state simulation of the counters across both resets. A test case runs first, so that HITS, MISSES
// and SHOTS hold the case's counts. Then a core reset falls and ends inside a fabric reset. The counters
// read 0 after a fabric reset until the first snapshot arrives, and then the counts since the last core
// reset, which are 0 here (interface specification, sections *Core reset alone* and *Fabric reset alone*).
// So every read after the resets must give 0. The first reads wait in their address phase across the
// release of hresetn, and the counters are read again for two snapshot time-outs. Each round releases
// hresetn at another point of the clk period.
// +case=FOLDER names the case (script steps CONFIG, CHAIN, REFS and DRAIN only).
`timescale 1ps / 1ps

module reset_counters_tb;

  localparam int CLK_PERIOD = 909;
  localparam int HCLK_PERIOD = 4000;
  localparam int DRIVE = 100;
  localparam int SNAPSHOT_HCLK = 64;
  localparam int ROUNDS = 3;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STRIPE = 12'h004;
  localparam logic [11:0] WINDOW_X = 12'h008;
  localparam logic [11:0] WINDOW_Y = 12'h00C;
  localparam logic [11:0] TILE_SHIFT = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] ERRORS = 12'h018;
  localparam logic [11:0] CORE_CONFIG = 12'h01C;
  localparam logic [11:0] HITS = 12'h020;
  localparam logic [11:0] MISSES = 12'h024;
  localparam logic [11:0] SHOTS = 12'h028;

  localparam bit HREADY_FROM_SLAVE = 1'b1;

  `include "reset_dut.svh"

  integer wrong_reads = 0;
  integer reads_after = 0;

  task automatic fail(input string message);
    $display("WRONG %s at %0t ps", message, $time);
  endtask

  // Case files
  string case_folder;
  logic [31:0] summary [0:8];
  logic [63:0] script [0:255];
  logic [70:0] chain [0:4095];
  logic [127:0] refs [0:1023];

  // Shots, always taken; each half of a beat with its keep bits set is one shot
  integer shots_received = 0;
  longint last_shot_cycle = 0;
  longint cycle = 0;
  always @(posedge clk) begin
    cycle++;
    if (shot_tvalid === 1'b1) begin
      shots_received += (shot_tkeep[0] === 1'b1) + (shot_tkeep[12] === 1'b1);
      last_shot_cycle = cycle;
    end
  end

  // AHB-Lite master, pipelined. The bus's hready is the slave's hreadyout. Values are sampled at the
  // falling edge of hclk and used at the rising edge after it.
  logic [44:0] ahb_queue [$];
  logic [31:0] ahb_read_data [0:65535];
  integer ahb_pushed = 0;
  integer ahb_completed = 0;
  bit address_active = 1'b0;
  bit data_active = 1'b0;
  logic [44:0] address_phase = '0;
  logic [44:0] data_phase = '0;
  integer address_number = 0;
  integer popped = 0;
  integer data_number = 0;
  logic ready_sampled = 1'b0;
  logic [31:0] hrdata_sampled = '0;

  always @(negedge hclk) begin
    ready_sampled = ahb_hreadyout;
    hrdata_sampled = ahb_hrdata;
  end

  always @(posedge hclk) begin
    if (ready_sampled === 1'b1) begin
      if (data_active) begin
        if (!data_phase[44])
          ahb_read_data[data_number] = hrdata_sampled;
        ahb_completed = data_number + 1;
        data_active = 1'b0;
      end
      if (address_active) begin
        data_phase = address_phase;
        data_number = address_number;
        data_active = 1'b1;
        address_active = 1'b0;
      end
    end
    if (!address_active && ahb_queue.size() > 0) begin
      address_phase = ahb_queue.pop_front();
      address_number = popped;
      popped++;
      address_active = 1'b1;
    end
    #(DRIVE);
    ahb_hsel = address_active;
    ahb_htrans = address_active ? 2'b10 : 2'b00;
    ahb_haddr = address_phase[43:32];
    ahb_hwrite = address_phase[44];
    ahb_hwdata = data_active && data_phase[44] ? data_phase[31:0] : 32'h0;
  end

  function automatic integer ahb_push(input bit write, input logic [11:0] address, input logic [31:0] data);
    ahb_queue.push_back({write, address, data});
    ahb_pushed++;
    return ahb_pushed - 1;
  endfunction

  task automatic ahb_wait(input integer number);
    integer waited;
    waited = 0;
    while (ahb_completed <= number) begin
      @(posedge hclk);
      waited++;
      if (waited > 400) begin
        $display("STOPPED: AHB-Lite transfer %0d not completed in 400 hclk cycles at %0t ps", number, $time);
        $finish;
      end
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    integer number;
    number = ahb_push(1'b0, address, 32'h0);
    ahb_wait(number);
    data = ahb_read_data[number];
  endtask

  task automatic ahb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input string what);
    logic [31:0] value;
    integer start;
    start = 0;
    do begin
      ahb_read(address, value);
      start += 2;
      if ((value & mask) === expected)
        return;
    end while (start < 2 * SNAPSHOT_HCLK);
    $display("STOPPED: %s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value,
             expected, mask);
    $finish;
  endtask

  // Script steps
  integer next_chain = 0;
  integer next_ref = 0;

  task automatic configure(input logic [63:0] word);
    integer number;
    void'(ahb_push(1'b1, STRIPE, {28'b0, word[55:52]}));
    void'(ahb_push(1'b1, WINDOW_X, {8'b0, word[23:0]}));
    void'(ahb_push(1'b1, WINDOW_Y, {8'b0, word[47:24]}));
    void'(ahb_push(1'b1, TILE_SHIFT, {28'b0, word[51:48]}));
    number = ahb_push(1'b1, CTRL, {31'b0, word[56]});
    ahb_wait(number);
    ahb_poll(STATUS, 32'h2, 32'h2, "configuration landed");
    ahb_poll(CORE_CONFIG, 32'hFFFFFFFF, {20'b0, word[51:48], word[55:52], 3'b0, word[56]}, "CORE_CONFIG");
  endtask

  task automatic send_chain(input integer count);
    for (integer index = 0; index < count; index++) begin
      @(posedge clk);
      #(DRIVE);
      chain_in = chain[next_chain];
      next_chain++;
    end
    @(posedge clk);
    #(DRIVE);
    chain_in = '0;
  endtask

  task automatic send_refs(input integer count);
    for (integer index = 0; index < count; index++) begin
      @(posedge clk);
      #(DRIVE);
      ref_tdata = refs[next_ref];
      ref_tvalid = 1'b1;
      do
        @(posedge clk);
      while (ref_tready !== 1'b1);
      next_ref++;
      #(DRIVE);
      ref_tvalid = 1'b0;
      ref_tdata = '0;
    end
  endtask

  // Until no shot has come for 200 clk cycles
  task automatic drain();
    do
      @(posedge clk);
    while (cycle - last_shot_cycle < 200);
  endtask

  task automatic run_case();
    logic [63:0] word;
    next_chain = 0;
    next_ref = 0;
    for (integer step = 0; step < summary[0]; step++) begin
      word = script[step];
      case (word[63:60])
        4'd1: configure(word);
        4'd2: send_chain(word[31:0]);
        4'd3: send_refs(word[31:0]);
        4'd4: drain();
        default: begin
          $display("STOPPED: case %s: step %016h is not supported here", case_folder, word);
          $finish;
        end
      endcase
    end
  endtask

  task automatic read_counts(output logic [31:0] hits, output logic [31:0] misses, output logic [31:0] shots);
    ahb_read(HITS, hits);
    ahb_read(MISSES, misses);
    ahb_read(SHOTS, shots);
  endtask

  // Every register read in the first cycles after the resets, the counters first. At the nominal clocks the
  // slave takes the first read at the second hclk edge after its reset ends, and the first snapshot writes
  // the counters at the third, so the first two reads show what the reset left. The counters take turns
  // in front, so each is among the first two in two rounds.
  task automatic reads_across_release(input integer round);
    logic [11:0] addresses [0:10];
    integer numbers [0:10];
    logic [31:0] value;
    logic allowed;
    addresses[round % 3] = MISSES;
    addresses[(round + 2) % 3] = HITS;
    addresses[(round + 1) % 3] = SHOTS;
    addresses[3] = CORE_CONFIG;
    addresses[4] = STATUS;
    addresses[5] = ERRORS;
    addresses[6] = CTRL;
    addresses[7] = STRIPE;
    addresses[8] = WINDOW_X;
    addresses[9] = WINDOW_Y;
    addresses[10] = TILE_SHIFT;
    for (integer index = 0; index <= 10; index++)
      numbers[index] = ahb_push(1'b0, addresses[index], 32'h0);
    ahb_wait(numbers[10]);
    for (integer index = 0; index <= 10; index++) begin
      value = ahb_read_data[numbers[index]];
      reads_after++;
      // STATUS reads 0x2 once the reset configuration has landed.
      allowed = addresses[index] == STATUS ? (value === 32'h0 || value === 32'h2) : value === 32'h0;
      if (!allowed) begin
        wrong_reads++;
        fail($sformatf("register 0x%03h reads 0x%08h in read %0d after the resets of round %0d", addresses[index],
                       value, index + 1, round));
      end
    end
  endtask

  initial begin
    #(200_000_000);
    $display("STOPPED: the simulation did not end within 200 us");
    $finish;
  end

  initial begin
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] shots;
    logic [31:0] value;
    integer start;
    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("STOPPED: no +case=FOLDER");
      $finish;
    end
    for (integer index = 0; index <= 8; index++)
      summary[index] = 'x;
    $readmemh({case_folder, "/summary.hex"}, summary, 0, 8);
    if (^{summary[0], summary[1], summary[2], summary[3], summary[4], summary[5], summary[6]} === 1'bx
        || summary[0] == 0) begin
      $display("STOPPED: cannot read %s/summary.hex", case_folder);
      $finish;
    end
    $readmemh({case_folder, "/script.hex"}, script, 0, summary[0] - 1);
    if (summary[1] > 0)
      $readmemh({case_folder, "/chain.hex"}, chain, 0, summary[1] - 1);
    if (summary[2] > 0)
      $readmemh({case_folder, "/refs.hex"}, refs, 0, summary[2] - 1);

    // Power-up: both resets for 16 hclk cycles, rst_n released first
    repeat (16) @(posedge hclk);
    #(DRIVE);
    rst_n = 1'b1;
    @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    ahb_poll(STATUS, 32'h3, 32'h2, "reset configuration landed after power-up");

    for (integer round = 0; round < ROUNDS; round++) begin
      shots_received = 0;
      run_case();
      start = 0;
      while (shots_received != summary[3] && start < 20000) begin
        @(posedge clk);
        start++;
      end
      repeat (SNAPSHOT_HCLK) @(posedge hclk);
      read_counts(hits, misses, shots);
      $display("ROUND %0d before the resets: HITS %0d MISSES %0d SHOTS %0d, %0d shots received", round, hits, misses,
               shots, shots_received);
      if (hits !== summary[4] || misses !== summary[5] || shots !== summary[6] || shots_received != summary[3]
          || misses == 0) begin
        $display("STOPPED: round %0d: the counts before the resets are not the case's (HITS %0d MISSES %0d SHOTS %0d, shots %0d), or MISSES is 0",
                 round, summary[4], summary[5], summary[6], summary[3]);
        $finish;
      end

      // A core reset inside a fabric reset
      @(posedge hclk);
      #(DRIVE);
      hresetn = 1'b0;
      repeat (6) @(posedge hclk);
      #(DRIVE);
      rst_n = 1'b0;
      repeat (8) @(posedge hclk);
      #(DRIVE);
      rst_n = 1'b1;
      repeat (8) @(posedge hclk);
      @(posedge clk);
      #(DRIVE + round * 300);
      hresetn = 1'b1;
      reads_across_release(round);

      // Two snapshot time-outs of counter reads
      start = 0;
      while (start < 2 * SNAPSHOT_HCLK) begin
        read_counts(hits, misses, shots);
        reads_after += 3;
        start += 6;
        if (hits !== 0 || misses !== 0 || shots !== 0) begin
          wrong_reads++;
          fail($sformatf("HITS 0x%08h MISSES 0x%08h SHOTS 0x%08h after the resets of round %0d", hits, misses, shots,
                         round));
        end
      end
    end
    $display("RESULT %0d wrong of %0d reads after the resets, %0d rounds of case %s", wrong_reads, reads_after, ROUNDS,
             case_folder);
    $finish;
  end

endmodule
