// Unit testbench of lane_middle against vectors from middle_vectors.py
module middle_tb;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic cancel = 1'b0;

  always #1 clk = ~clk;

  logic              header_valid = 1'b0;
  logic [23:0]       orig_ptr = '0;
  logic [31:0]       stored_crc = '0;
  logic [255:0]      symbol_map = '0;
  logic [8:0]        alpha_size = '0;
  logic              symbol_valid = 1'b0;
  logic [8:0]        symbol_value = '0;
  logic              symbol_end = 1'b0;
  logic              symbol_ready;

  logic [1:0]        store_enable;
  logic [1:0]        store_write;
  logic [7:0]        store_address_0;
  logic [7:0]        store_address_1;
  logic [63:0]       store_write_data;
  logic [63:0]       store_read_data_0;
  logic [63:0]       store_read_data_1;

  logic              counts_read_enable;
  logic [6:0]        counts_read_address;
  logic [63:0]       counts_read_data;
  logic              counts_write_enable;
  logic [6:0]        counts_write_address;
  logic [63:0]       counts_write_data;
  logic [63:0]       counts_write_mask;

  logic [7:0]        vector_write_enable;
  logic [7:0][6:0]   vector_write_row;
  logic [7:0][63:0]  vector_write_data;
  logic [7:0][63:0]  vector_write_mask;
  logic [7:0][63:0]  bank_read_data;

  logic              end_checked;
  logic              vector_done;
  logic [12:0]       block_length;
  logic [11:0]       start_pointer;
  logic [31:0]       vector_stored_crc;
  logic              busy;
  logic              error;
  logic [3:0]        error_code;

  lane_middle dut (
    .clk                  (clk),
    .reset_n              (reset_n),
    .test_enable          (1'b0),
    .cancel               (cancel),
    .header_valid         (header_valid),
    .orig_ptr             (orig_ptr),
    .stored_crc           (stored_crc),
    .symbol_map           (symbol_map),
    .alpha_size           (alpha_size),
    .symbol_valid         (symbol_valid),
    .symbol_value         (symbol_value),
    .symbol_end           (symbol_end),
    .symbol_ready         (symbol_ready),
    .store_enable         (store_enable),
    .store_write          (store_write),
    .store_address_0      (store_address_0),
    .store_address_1      (store_address_1),
    .store_write_data     (store_write_data),
    .store_read_data_0    (store_read_data_0),
    .store_read_data_1    (store_read_data_1),
    .counts_read_enable   (counts_read_enable),
    .counts_read_address  (counts_read_address),
    .counts_read_data     (counts_read_data),
    .counts_write_enable  (counts_write_enable),
    .counts_write_address (counts_write_address),
    .counts_write_data    (counts_write_data),
    .counts_write_mask    (counts_write_mask),
    .vector_write_enable  (vector_write_enable),
    .vector_write_row     (vector_write_row),
    .vector_write_data    (vector_write_data),
    .vector_write_mask    (vector_write_mask),
    .end_checked          (end_checked),
    .vector_done          (vector_done),
    .block_length         (block_length),
    .start_pointer        (start_pointer),
    .vector_stored_crc    (vector_stored_crc),
    .busy                 (busy),
    .error                (error),
    .error_code           (error_code)
  );

  // memories
  sram_256x64 u_store_0 (
    .clk        (clk),
    .enable     (store_enable[0]),
    .write      (store_write[0]),
    .address    (store_address_0),
    .write_data (store_write_data),
    .read_data  (store_read_data_0)
  );

  sram_256x64 u_store_1 (
    .clk        (clk),
    .enable     (store_enable[1]),
    .write      (store_write[1]),
    .address    (store_address_1),
    .write_data (store_write_data),
    .read_data  (store_read_data_1)
  );

  regfile_128x64 u_counts (
    .clk           (clk),
    .read_enable   (counts_read_enable),
    .read_address  (counts_read_address),
    .read_data     (counts_read_data),
    .write_enable  (counts_write_enable),
    .write_address (counts_write_address),
    .write_data    (counts_write_data),
    .write_mask    (counts_write_mask)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    regfile_128x64 u_bank (
      .clk           (clk),
      .read_enable   (1'b0),
      .read_address  (7'd0),
      .read_data     (bank_read_data[b]),
      .write_enable  (vector_write_enable[b]),
      .write_address (vector_write_row[b]),
      .write_data    (vector_write_data[b]),
      .write_mask    (vector_write_mask[b])
    );
  end

  // single-port rule
  always @(posedge clk) begin
    if (reset_n && (store_enable != 2'b00) && (store_write != 2'b00) && (store_write != store_enable))
      $error("block store written and read in one cycle");
  end

  // case data
  string       case_name;
  int          case_orig_ptr;
  int          case_crc;
  int          case_alpha;
  int          case_error;
  int          case_symbols;
  int          case_length;
  logic [255:0] case_map;
  int          symbols [8192];
  int          expect_block [4096];
  int          expect_sums [256];
  int          expect_slots [4096];

  int passed = 0;
  int failed = 0;
  int stall_percent = 30;
  int corrupt = 0;

  // cycle marks
  int cycle = 0;
  int first_symbol_cycle;
  int end_cycle;
  int vector_cycle;
  int done_cycle;
  logic in_vector;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (end_checked)
      end_cycle <= cycle;
    if (vector_done)
      done_cycle <= cycle;
  end

  // running sums, taken when the vector build starts
  int   sums_seen [256];
  logic sums_taken;

  always @(posedge clk) begin
    if (dut.builder_start) begin
      vector_cycle <= cycle;
      sums_taken   <= 1'b1;
      for (int c = 0; c < 256; c++)
        sums_seen[c] = int'(u_counts.u_macro.mem[c >> 2][16*(c & 3) +: 16]);
    end
  end

  function automatic int read_hex(int file);
    string line;
    int value;
    void'($fgets(line, file));
    while (line.len() > 0 && line[0] == "#")
      void'($fgets(line, file));
    void'($sscanf(line, "%h", value));
    return value;
  endfunction

  function automatic int read_case(int file);
    string line;
    int count;
    line = "";
    while (line.len() == 0 || line[0] != "#") begin
      if ($fgets(line, file) == 0)
        return 0;
    end
    case_name = line.substr(2, line.len() - 2);
    void'($fgets(line, file));
    count = $sscanf(line, "%h %h %h %h %h %h", case_orig_ptr, case_crc, case_alpha, case_error,
                    case_symbols, case_length);
    void'($fgets(line, file));
    void'($sscanf(line, "%h", case_map));
    for (int k = 0; k < case_symbols; k++)
      symbols[k] = read_hex(file);
    if (case_error == 0) begin
      for (int k = 0; k < case_length; k++)
        expect_block[k] = read_hex(file);
      for (int k = 0; k < 256; k++)
        expect_sums[k] = read_hex(file);
      for (int k = 0; k < case_length; k++)
        expect_slots[k] = read_hex(file);
    end
    return count == 6;
  endfunction

  // Marker fill so that a slot or word that is never written shows up.
  task automatic scrub_memories(bit with_counts);
    for (int row = 0; row < 256; row++) begin
      u_store_0.u_macro.mem[row] = {8{8'h5a}};
      u_store_1.u_macro.mem[row] = {8{8'ha5}};
    end
    for (int row = 0; row < 128; row++) begin
      if (with_counts)
        u_counts.u_macro.mem[row] = {4{16'hbeef}};
      for (int b = 0; b < 8; b++)
        case (b)
          0: g_bank[0].u_bank.u_macro.mem[row] = {4{16'hdead}};
          1: g_bank[1].u_bank.u_macro.mem[row] = {4{16'hdead}};
          2: g_bank[2].u_bank.u_macro.mem[row] = {4{16'hdead}};
          3: g_bank[3].u_bank.u_macro.mem[row] = {4{16'hdead}};
          4: g_bank[4].u_bank.u_macro.mem[row] = {4{16'hdead}};
          5: g_bank[5].u_bank.u_macro.mem[row] = {4{16'hdead}};
          6: g_bank[6].u_bank.u_macro.mem[row] = {4{16'hdead}};
          default: g_bank[7].u_bank.u_macro.mem[row] = {4{16'hdead}};
        endcase
    end
  endtask

  function automatic int read_slot(int slot);
    logic [63:0] word;
    int row;
    row = slot >> 5;
    case ((slot >> 2) & 7)
      0: word = g_bank[0].u_bank.u_macro.mem[row];
      1: word = g_bank[1].u_bank.u_macro.mem[row];
      2: word = g_bank[2].u_bank.u_macro.mem[row];
      3: word = g_bank[3].u_bank.u_macro.mem[row];
      4: word = g_bank[4].u_bank.u_macro.mem[row];
      5: word = g_bank[5].u_bank.u_macro.mem[row];
      6: word = g_bank[6].u_bank.u_macro.mem[row];
      default: word = g_bank[7].u_bank.u_macro.mem[row];
    endcase
    return int'(word[16*(slot & 3) +: 16]);
  endfunction

  function automatic int read_symbol(int index);
    logic [63:0] word;
    if (index >> 11)
      word = u_store_1.u_macro.mem[(index >> 3) & 255];
    else
      word = u_store_0.u_macro.mem[(index >> 3) & 255];
    return int'(word[8*(index & 7) +: 8]);
  endfunction

  // Offers symbols with random gaps, holds each offer until it is taken, and stops
  // early after stop_after symbols (for a cancel) or on an error.
  task automatic drive_symbols(int stop_after);
    int k;
    logic take;
    k = 0;
    take = 1'b0;
    first_symbol_cycle = -1;
    while (1) begin
      @(negedge clk);
      if (take) begin
        if (first_symbol_cycle < 0)
          first_symbol_cycle = cycle - 1;
        k++;
      end
      if (k == case_symbols || k == stop_after || error) begin
        symbol_valid = 1'b0;
        break;
      end
      if (!symbol_valid || take) begin
        symbol_valid = ($urandom_range(99) >= stall_percent);
        symbol_value = 9'(symbols[k]);
        symbol_end   = (k == case_symbols - 1);
      end
      take = symbol_valid && symbol_ready;
    end
  endtask

  task automatic send_header();
    @(negedge clk);
    header_valid = 1'b1;
    orig_ptr     = 24'(case_orig_ptr);
    stored_crc   = case_crc;
    symbol_map   = case_map;
    alpha_size   = 9'(case_alpha);
    @(negedge clk);
    header_valid = 1'b0;
  endtask

  task automatic pulse_cancel();
    @(negedge clk);
    cancel = 1'b1;
    @(negedge clk);
    cancel = 1'b0;
  endtask

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", case_name, what);
    end
  endtask

  task automatic wait_for(ref logic signal, input int limit, output bit seen);
    seen = 1'b0;
    for (int k = 0; k < limit; k++) begin
      @(posedge clk);
      if (signal) begin
        seen = 1'b1;
        break;
      end
    end
  endtask

  task automatic check_block();
    int bad;
    check(block_length == 13'(case_length), $sformatf("block length %0d, expected %0d", block_length, case_length));
    check(start_pointer == 12'(case_orig_ptr), "start pointer");
    check(vector_stored_crc == case_crc, "stored CRC");
    bad = 0;
    for (int k = 0; k < case_length; k++) begin
      if (read_symbol(k) != expect_block[k]) begin
        if (bad < 4)
          $display("  symbol %0d: %02x, expected %02x", k, read_symbol(k), expect_block[k]);
        bad++;
      end
    end
    check(bad == 0, $sformatf("%0d block store symbols differ", bad));
    bad = 0;
    for (int c = 0; c < 256; c++) begin
      if (!sums_taken || sums_seen[c] != expect_sums[c]) begin
        if (bad < 4)
          $display("  sum %0d: %0d, expected %0d", c, sums_seen[c], expect_sums[c]);
        bad++;
      end
    end
    check(bad == 0, $sformatf("%0d running sums differ", bad));
    if (corrupt != 0)
      expect_slots[case_length / 2] ^= 1;
    bad = 0;
    for (int s = 0; s < case_length; s++) begin
      if (read_slot(s) != expect_slots[s]) begin
        if (bad < 4)
          $display("  slot %0d: %0d, expected %0d", s, read_slot(s), expect_slots[s]);
        bad++;
      end
    end
    if (corrupt != 0)
      expect_slots[case_length / 2] ^= 1;
    check(bad == 0, $sformatf("%0d pointer slots differ", bad));
  endtask

  task automatic run_good_case();
    bit seen;
    scrub_memories(1'b1);
    sums_taken = 1'b0;
    send_header();
    drive_symbols(-1);
    wait_for(vector_done, 20000, seen);
    check(seen && !error, "vector_done");
    if (!seen)
      return;
    check_block();
    @(posedge clk);
    check(!busy, "busy after vector_done");
    $display("CYCLES %s stall %0d%%: symbols %0d length %0d decode %0d sums %0d vector %0d",
             case_name, stall_percent, case_symbols, case_length, end_cycle - first_symbol_cycle,
             vector_cycle - end_cycle, done_cycle - vector_cycle);
  endtask

  // The next header arrives in the vector build and must wait for vector_done.
  task automatic run_pending_case();
    bit seen;
    scrub_memories(1'b1);
    sums_taken = 1'b0;
    send_header();
    drive_symbols(-1);
    wait_for(end_checked, 2000, seen);
    send_header();
    wait_for(vector_done, 20000, seen);
    check(seen && !error, "first vector_done");
    check_block();
    scrub_memories(1'b0);
    sums_taken = 1'b0;
    @(posedge clk);
    check(busy, "second block started");
    drive_symbols(-1);
    wait_for(vector_done, 20000, seen);
    check(seen && !error, "second vector_done");
    check_block();
  endtask

  task automatic run_error_case();
    bit seen;
    send_header();
    drive_symbols(-1);
    wait_for(error, 200, seen);
    check(seen && error_code == 4'(case_error),
          $sformatf("error %0d code %0d, expected %0d", error, error_code, case_error));
    check(!end_checked, "no end_checked on error");
    pulse_cancel();
    check(!error && !busy, "cancel clears the error");
  endtask

  task automatic run_cancel_case(int stop_after);
    bit seen;
    send_header();
    drive_symbols(stop_after);
    repeat ($urandom_range(40)) @(posedge clk);
    pulse_cancel();
    check(!busy && !error && !symbol_ready, $sformatf("idle after cancel at symbol %0d", stop_after));
  endtask

  // Cancel in the vector build, after the symbols of the block are in.
  task automatic run_late_cancel_case();
    bit seen;
    send_header();
    drive_symbols(-1);
    wait_for(end_checked, 2000, seen);
    repeat (100 + $urandom_range(200)) @(posedge clk);
    check(busy, "busy in the vector build");
    pulse_cancel();
    check(!busy, "idle after a late cancel");
  endtask

  initial begin
    int file;
    int seed;
    string path;
    if (!$value$plusargs("vectors=%s", path))
      path = "vectors.txt";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("corrupt=%d", corrupt));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $finish;
    end

    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    while (read_case(file)) begin
      if (case_error != 0) begin
        run_error_case();
      end else begin
        if (case_symbols > 100) begin
          run_cancel_case($urandom_range(case_symbols - 1));
          run_late_cancel_case();
        end
        run_good_case();
        if (case_symbols > 500)
          run_pending_case();
      end
    end
    $fclose(file);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "lane_middle unit test failed");
    $finish;
  end

  initial begin
    #4000000;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "lane_middle unit test timed out");
  end

endmodule
