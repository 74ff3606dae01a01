// Self-checking testbench of lane_front against the cases from front_vectors.py
module front_tb #(
  parameter int    RING_WORDS = 1024,
  parameter int    SEED       = 1,
  parameter bit    STEADY     = 1'b0,
  parameter string CASES      = "cases.txt"
);

  localparam int MAX_WORDS   = 4096;
  localparam int MAX_SYMBOLS = 8192;
  localparam int TIMEOUT     = 200000;

  logic         clk = 1'b0;
  logic         reset_n;
  logic         cancel;
  logic         in_valid;
  logic [63:0]  in_data;
  logic         in_start;
  logic [5:0]   in_start_bit;
  logic         in_last;
  logic [3:0]   in_bytes;
  logic         in_credit;
  logic         ring_available;
  logic         table_available;
  logic         header_valid;
  logic [23:0]  orig_ptr;
  logic [31:0]  stored_crc;
  logic [255:0] symbol_map;
  logic [8:0]   alpha_size;
  logic         symbol_valid;
  logic [8:0]   symbol_value;
  logic         symbol_end;
  logic         symbol_ready;
  logic [19:0]  block_bits;
  logic         idle;
  logic         listening;
  logic         starved;
  logic         error;
  logic [3:0]   error_code;
  logic         ring_write_enable;
  logic [9:0]   ring_write_address;
  logic         ring_read_enable;
  logic [9:0]   ring_read_address;
  logic         table_enable;

  front_harness #(
    .RING_WORDS (RING_WORDS)
  ) dut (.*);

  always #1 clk = ~clk;

  // case data
  string       case_name;
  int          word_count;
  int          start_bit;
  int          expect_error;
  int          symbol_count;
  int          group_count;
  int          expect_alpha;
  logic [63:0] words [MAX_WORDS];
  int          word_bytes [MAX_WORDS];
  logic [23:0] expect_orig_ptr;
  logic [31:0] expect_crc;
  int          expect_bits;
  logic [255:0] expect_map;
  int          expect_symbols [MAX_SYMBOLS];

  int failures = 0;
  int passes   = 0;
  int cycle    = 0;

  int case_start = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle - case_start > 2 * TIMEOUT) begin
      $display("FAIL %0s: stuck (idle %0b, error %0b, %0d words sent, %0d credits back)",
               case_name, idle, error, sent, returned);
      $fatal(1);
    end
  end

  // credits
  int sent     = 0;
  int returned = 0;

  always @(posedge clk)
    if (in_credit)
      returned <= returned + 1;

  // ring use: a slot is read once after each write, and never written while unread
  logic [RING_WORDS-1:0] unread;
  logic                  block_opened;

  always @(posedge clk) begin
    if (block_opened)
      unread <= '0;
    if (ring_write_enable) begin
      if (!ring_available) begin
        $display("FAIL %0s: ring write without the pointer banks", case_name);
        failures++;
      end
      if (unread[ring_write_address % RING_WORDS] && !block_opened) begin
        $display("FAIL %0s: ring slot %0d overwritten before it was read", case_name,
                 ring_write_address);
        failures++;
      end
      unread[ring_write_address % RING_WORDS] <= 1'b1;
    end
    if (ring_read_enable) begin
      if (!unread[ring_read_address % RING_WORDS] || block_opened) begin
        $display("FAIL %0s: ring slot %0d read before it was written", case_name,
                 ring_read_address);
        failures++;
      end
      unread[ring_read_address % RING_WORDS] <= 1'b0;
    end
    if (ring_write_enable && ring_read_enable && ring_write_address == ring_read_address) begin
      $display("FAIL %0s: ring slot %0d read and written together", case_name, ring_read_address);
      failures++;
    end
    if (table_enable && !table_available) begin
      $display("FAIL %0s: 256x128 used while it belongs to the back end", case_name);
      failures++;
    end
  end

  // symbol checks
  int  symbol_index;
  int  symbol_errors;
  bit  header_seen;
  bit  end_seen;
  int  end_cycle;
  int  tables_cycle;
  int  starved_cycles;
  bit  tables_before;

  always @(posedge clk) begin
    if (symbol_valid && symbol_ready && reset_n && expect_error == 0) begin
      if (symbol_index >= symbol_count || symbol_value != 9'(expect_symbols[symbol_index])
          || symbol_end != (symbol_index == symbol_count - 1)) begin
        if (symbol_errors < 5)
          $display("FAIL %0s: symbol %0d is %0d end %0b, expected %0d", case_name, symbol_index,
                   symbol_value, symbol_end, symbol_index < symbol_count
                   ? expect_symbols[symbol_index] : -1);
        symbol_errors++;
      end
      if (symbol_end) begin
        end_seen  <= 1'b1;
        end_cycle <= cycle;
        if (block_bits != 20'(expect_bits)) begin
          $display("FAIL %0s: block_bits %0d, expected %0d", case_name, block_bits, expect_bits);
          symbol_errors++;
        end
      end
      symbol_index++;
    end
    if (header_valid) begin
      header_seen <= 1'b1;
      if (orig_ptr != expect_orig_ptr || stored_crc != expect_crc
          || alpha_size != 9'(expect_alpha) || symbol_map != expect_map) begin
        $display("FAIL %0s: header %h %h %0d, expected %h %h %0d", case_name, orig_ptr, stored_crc,
                 alpha_size, expect_orig_ptr, expect_crc, expect_alpha);
        symbol_errors++;
      end
    end
    tables_before <= dut.u_front.tables_done;
    if (dut.u_front.tables_done && !tables_before)
      tables_cycle <= cycle;
    if (starved)
      starved_cycles <= starved_cycles + 1;
  end

  always @(posedge clk)
    symbol_ready <= STEADY || ($urandom % 8) != 0;

  // link driver
  task automatic send_word(input logic [63:0] data, input bit start, input bit last,
                           input int bytes);
    while (sent - returned >= 64)
      @(negedge clk);
    in_valid     <= 1'b1;
    in_data      <= data;
    in_start     <= start;
    in_start_bit <= 6'(start_bit);
    in_last      <= last;
    in_bytes     <= 4'(bytes);
    sent++;
    @(negedge clk);
    in_valid <= 1'b0;
    in_start <= 1'b0;
    in_last  <= 1'b0;
  endtask

  task automatic send_block(input int pause_at);
    for (int i = 0; i < word_count; i++) begin
      if (i == pause_at)
        repeat (400) @(negedge clk);
      else if (!STEADY && $urandom % 4 == 0)
        repeat ($urandom % 4) @(negedge clk);
      send_word(words[i], i == 0, i == word_count - 1, word_bytes[i]);
    end
    repeat (STEADY ? 0 : $urandom % 3)
      send_word(64'hdead_beef_0bad_f00d, 1'b0, 1'b0, 8);
  endtask

  task automatic read_case(input int file, output bit found);
    string tag;
    int    code;
    int    start;
    int    last;
    int    bytes;
    int    value;
    int    ends;
    logic [63:0] data;
    found = 1'b0;
    code = $fscanf(file, "%s %s %d %d %d %d %d %d", tag, case_name, word_count, start_bit,
                   expect_error, symbol_count, group_count, expect_alpha);
    if (code != 8)
      return;
    for (int i = 0; i < word_count; i++) begin
      code = $fscanf(file, "%s %d %d %d %h", tag, start, last, bytes, data);
      words[i]      = data;
      word_bytes[i] = bytes;
    end
    code = $fscanf(file, "%s %h %h %d %d %h", tag, expect_orig_ptr, expect_crc, expect_alpha,
                   expect_bits, expect_map);
    for (int i = 0; i < symbol_count; i++) begin
      code = $fscanf(file, "%s %d %d", tag, value, ends);
      expect_symbols[i] = value;
    end
    found = 1'b1;
  endtask

  task automatic run_case(input int index);
    int  first_cycle;
    int  waited;
    bit  ok;
    int  pause_at;
    symbol_index   = 0;
    symbol_errors  = 0;
    header_seen    = 1'b0;
    end_seen       = 1'b0;
    tables_cycle   = 0;
    starved_cycles = 0;
    pause_at       = index == 1 && !STEADY ? word_count / 2 : -1;
    case_start     = cycle;

    // words while idle are dropped
    repeat (STEADY ? 0 : $urandom % 3)
      send_word(64'h0123_4567_89ab_cdef, 1'b0, $urandom % 2 == 1, 8);
    while (!idle)
      @(negedge clk);

    first_cycle  = cycle;
    block_opened = 1'b1;
    @(negedge clk);
    block_opened = 1'b0;
    fork
      send_block(pause_at);
    join_none

    waited = 0;
    while (!end_seen && !error && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (10) @(negedge clk);

    ok = symbol_errors == 0;
    if (error && expect_error == 0) begin
      $display("FAIL %0s: error code %0d", case_name, error_code);
      ok = 1'b0;
    end
    if (expect_error != 0 || error) begin
      if (expect_error != 0 && (!error || error_code != 4'(expect_error))) begin
        $display("FAIL %0s: error %0b code %0d, expected code %0d", case_name, error, error_code,
                 expect_error);
        ok = 1'b0;
      end
      cancel = 1'b1;
      @(negedge clk);
      cancel = 1'b0;
      @(negedge clk);
      if (!idle || error) begin
        $display("FAIL %0s: not idle after cancel", case_name);
        ok = 1'b0;
      end
      wait fork;
    end else begin
      if (!end_seen || symbol_index != symbol_count || !header_seen) begin
        $display("FAIL %0s: %0d of %0d symbols, header %0b", case_name, symbol_index,
                 symbol_count, header_seen);
        ok = 1'b0;
      end
      if (pause_at >= 0 && starved_cycles == 0) begin
        $display("FAIL %0s: never starved during the pause", case_name);
        ok = 1'b0;
      end
      wait fork;
    end

    if (ok) begin
      passes++;
      if (expect_error == 0)
        $display("PASS %0s: %0d tables, alphabet %0d, %0d words, %0d symbols, tables at %0d, end at %0d cycles",
                 case_name, group_count, expect_alpha, word_count, symbol_count,
                 tables_cycle - first_cycle, end_cycle - first_cycle);
      else
        $display("PASS %0s: error %0d", case_name, expect_error);
    end else begin
      failures++;
    end

    // the middle and back end hold the banks and the 256x128 for a while
    if (STEADY)
      return;
    ring_available  <= 1'b0;
    table_available <= 1'b0;
    fork
      begin
        repeat ($urandom % 300) @(negedge clk);
        ring_available <= 1'b1;
      end
      begin
        repeat ($urandom % 600) @(negedge clk);
        table_available <= 1'b1;
      end
    join_none
  endtask

  initial begin
    int  file;
    bit  found;
    int  index;
    void'($urandom(SEED));
    reset_n         = 1'b0;
    cancel          = 1'b0;
    in_valid        = 1'b0;
    in_start        = 1'b0;
    in_last         = 1'b0;
    in_data         = '0;
    in_start_bit    = '0;
    in_bytes        = '0;
    ring_available  = 1'b1;
    table_available = 1'b1;
    block_opened    = 1'b0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    file = $fopen(CASES, "r");
    if (file == 0) begin
      $display("FAIL cannot open %0s", CASES);
      $fatal(1);
    end
    index = 0;
    forever begin
      read_case(file, found);
      if (!found)
        break;
      run_case(index);
      index++;
    end
    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0)
      $fatal(1);
    $finish;
  end

endmodule
