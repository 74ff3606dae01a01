// Unit testbench of lane_back with the memory models and a merger model
module back_tb;

  localparam int MAX_SYMBOLS = 4096;
  localparam int MAX_OUTPUT  = 1 << 18;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic reset_n;
  logic cancel;
  logic vector_done;
  logic [12:0] block_length;
  logic [11:0] start_pointer;
  logic [31:0] stored_crc;
  logic out_grant;
  logic out_credit;

  logic             chase_read_enable;
  logic [6:0]       chase_read_row;
  logic [7:0][63:0] bank_read_data;
  logic             chase_store_enable;
  logic [8:0]       chase_store_address;
  logic [63:0]      store_read_data_0;
  logic [63:0]      store_read_data_1;
  logic             output_store_enable;
  logic             output_store_write;
  logic [7:0]       output_store_address;
  logic [127:0]     output_store_write_data;
  logic [127:0]     output_store_read_data;
  logic             outbuf_read_enable;
  logic [5:0]       outbuf_read_address;
  logic [63:0]      outbuf_read_data;
  logic             outbuf_write_enable;
  logic [5:0]       outbuf_write_address;
  logic [63:0]      outbuf_write_data;
  logic             out_valid;
  logic [63:0]      out_data;
  logic [3:0]       out_bytes;
  logic             out_last;
  logic [31:0]      out_crc;
  logic             out_crc_ok;
  logic             chase_done;
  logic             drain_done;
  logic             busy;

  lane_back dut (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .test_enable             (1'b0),
    .cancel                  (cancel),
    .vector_done             (vector_done),
    .block_length            (block_length),
    .start_pointer           (start_pointer),
    .stored_crc              (stored_crc),
    .chase_read_enable       (chase_read_enable),
    .chase_read_row          (chase_read_row),
    .bank_read_data          (bank_read_data),
    .chase_store_enable      (chase_store_enable),
    .chase_store_address     (chase_store_address),
    .store_read_data_0       (store_read_data_0),
    .store_read_data_1       (store_read_data_1),
    .output_store_enable     (output_store_enable),
    .output_store_write      (output_store_write),
    .output_store_address    (output_store_address),
    .output_store_write_data (output_store_write_data),
    .output_store_read_data  (output_store_read_data),
    .outbuf_read_enable      (outbuf_read_enable),
    .outbuf_read_address     (outbuf_read_address),
    .outbuf_read_data        (outbuf_read_data),
    .outbuf_write_enable     (outbuf_write_enable),
    .outbuf_write_address    (outbuf_write_address),
    .outbuf_write_data       (outbuf_write_data),
    .out_grant               (out_grant),
    .out_credit              (out_credit),
    .out_valid               (out_valid),
    .out_data                (out_data),
    .out_bytes               (out_bytes),
    .out_last                (out_last),
    .out_crc                 (out_crc),
    .out_crc_ok              (out_crc_ok),
    .chase_done              (chase_done),
    .drain_done              (drain_done),
    .busy                    (busy)
  );

  // Memories, loaded through their own ports
  logic             fill;
  logic [6:0]       fill_bank_row;
  logic [7:0][63:0] fill_bank_data;
  logic [7:0]       fill_store_row;
  logic [1:0][63:0] fill_store_data;

  logic [7:0][63:0] bank_raw;
  logic [1:0][63:0] store_raw;
  logic [1:0]       store_enable;
  logic [127:0]     output_store_raw;
  logic [63:0]      outbuf_raw;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    regfile_128x64 u_bank (
      .clk           (clk),
      .read_enable   (chase_read_enable),
      .read_address  (chase_read_row),
      .read_data     (bank_raw[b]),
      .write_enable  (fill),
      .write_address (fill_bank_row),
      .write_data    (fill_bank_data[b]),
      .write_mask    ({64{1'b1}})
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_store
    assign store_enable[m] = fill || (chase_store_enable && chase_store_address[8] == m[0]);
    sram_256x64 u_store (
      .clk        (clk),
      .enable     (store_enable[m]),
      .write      (fill),
      .address    (fill ? fill_store_row : chase_store_address[7:0]),
      .write_data (fill_store_data[m]),
      .read_data  (store_raw[m])
    );
  end

  sram_256x128 u_output_store (
    .clk        (clk),
    .enable     (output_store_enable),
    .write      (output_store_write),
    .address    (output_store_address),
    .write_data (output_store_write_data),
    .read_data  (output_store_raw)
  );

  regfile_64x64 u_outbuf (
    .clk           (clk),
    .read_enable   (outbuf_read_enable),
    .read_address  (outbuf_read_address),
    .read_data     (outbuf_raw),
    .write_enable  (outbuf_write_enable),
    .write_address (outbuf_write_address),
    .write_data    (outbuf_write_data),
    .write_mask    ({64{1'b1}})
  );

  // Read data is valid for one cycle only: anything else reads as noise
  logic       bank_fresh;
  logic [1:0] store_fresh;
  logic       output_store_fresh;
  logic       outbuf_fresh;
  logic [511:0] noise;

  always @(posedge clk) begin
    bank_fresh         <= chase_read_enable;
    store_fresh        <= store_enable & {2{!fill}};
    output_store_fresh <= output_store_enable && !output_store_write;
    outbuf_fresh       <= outbuf_read_enable;
    for (int i = 0; i < 16; i++)
      noise[32*i +: 32] <= $urandom;
  end

  assign bank_read_data         = bank_fresh ? bank_raw : noise;
  assign store_read_data_0      = store_fresh[0] ? store_raw[0] : noise[63:0];
  assign store_read_data_1      = store_fresh[1] ? store_raw[1] : noise[127:64];
  assign output_store_read_data = output_store_fresh ? output_store_raw : noise[255:128];
  assign outbuf_read_data       = outbuf_fresh ? outbuf_raw : noise[319:256];

  // Case data
  int          fd;
  int          case_count;
  int          symbols;
  int          orig_ptr;
  logic [31:0] case_stored_crc;
  logic [31:0] case_crc;
  int          expected_length;
  int          grant_delay;
  int          credit_latency;
  int          cancel_at;
  logic [8*32-1:0] case_name;
  logic [7:0]  last_column [MAX_SYMBOLS];
  logic [15:0] pointers [MAX_SYMBOLS];
  logic [7:0]  expected [MAX_OUTPUT];

  // Checks and counts
  int   cycle = 0;
  int   errors = 0;
  int   passed = 0;
  int   failed = 0;
  bit   row_written [256];

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (vector_done) begin
      for (int r = 0; r < 256; r++)
        row_written[r] = 1'b0;
    end
    if (output_store_enable && output_store_write)
      row_written[output_store_address] = 1'b1;
    if (output_store_enable && !output_store_write && !row_written[output_store_address]) begin
      $display("ERROR %0d: output store row %0d read before it was written", cycle, output_store_address);
      errors++;
    end
    if (outbuf_read_enable && outbuf_write_enable && outbuf_read_address == outbuf_write_address) begin
      $display("ERROR %0d: output buffer word %0d read while written", cycle, outbuf_read_address);
      errors++;
    end
  end

  // Merger: credits, received bytes, last word
  bit   merger_granted;
  int   merger_credits;
  int   received;
  logic [7:0] received_bytes [MAX_OUTPUT];
  int   credit_due [64];
  int   credit_head;
  int   credit_tail;
  bit   stray_credits;
  int   last_word_cycle;
  int   last_word_count;
  logic [31:0] last_crc;
  logic last_crc_ok;
  int   chase_done_cycle;
  int   chase_done_count;
  int   drain_done_cycle;
  int   drain_done_count;

  always @(posedge clk) begin
    out_credit <= 1'b0;
    if (credit_head != credit_tail && credit_due[credit_head % 64] <= cycle) begin
      out_credit <= 1'b1;
      if (merger_granted)
        merger_credits++;
      credit_head++;
    end else if (stray_credits && !merger_granted && ($urandom % 4) == 0) begin
      out_credit <= 1'b1;
    end
    if (out_valid) begin
      if (!merger_granted) begin
        $display("ERROR %0d: word sent without a grant", cycle);
        errors++;
      end else if (merger_credits == 0) begin
        $display("ERROR %0d: word sent without a credit", cycle);
        errors++;
      end
      merger_credits--;
      credit_due[credit_tail % 64] = cycle + 1 + ($urandom % credit_latency);
      credit_tail++;
      if (!out_last && out_bytes != 4'd8) begin
        $display("ERROR %0d: word of %0d bytes before the last", cycle, out_bytes);
        errors++;
      end
      for (int i = 0; i < 8; i++)
        if (i < out_bytes && received + i < MAX_OUTPUT)
          received_bytes[received + i] = out_data[8*i +: 8];
      received = received + int'(out_bytes);
      if (out_last) begin
        last_word_cycle = cycle;
        last_word_count++;
        last_crc        = out_crc;
        last_crc_ok     = out_crc_ok;
        merger_granted  = 1'b0;
      end
    end
    if (chase_done) begin
      chase_done_cycle = cycle;
      chase_done_count++;
    end
    if (drain_done) begin
      drain_done_cycle = cycle;
      drain_done_count++;
    end
  end

  task automatic load_case();
    int code;
    code = $fscanf(fd, "%h %h %h %h %h %h %h %h", symbols, orig_ptr, case_stored_crc, case_crc,
                   expected_length, grant_delay, credit_latency, cancel_at);
    for (int i = 0; i < symbols; i++)
      code = $fscanf(fd, "%h", last_column[i]);
    for (int i = 0; i < symbols; i++)
      code = $fscanf(fd, "%h", pointers[i]);
    for (int i = 0; i < expected_length; i++)
      code = $fscanf(fd, "%h", expected[i]);
    code = $fscanf(fd, "%s", case_name);
  endtask

  task automatic fill_memories();
    @(negedge clk);
    fill = 1'b1;
    for (int row = 0; row < 256; row++) begin
      fill_bank_row  = row[6:0];
      fill_store_row = row[7:0];
      for (int b = 0; b < 8; b++)
        for (int e = 0; e < 4; e++) begin
          int slot;
          slot = 32 * (row % 128) + 4 * b + e;
          fill_bank_data[b][16*e +: 16] = (slot < symbols) ? pointers[slot] : 16'($urandom);
        end
      for (int m = 0; m < 2; m++)
        for (int k = 0; k < 8; k++) begin
          int index;
          index = 2048 * m + 8 * row + k;
          fill_store_data[m][8*k +: 8] = (index < symbols) ? last_column[index] : 8'($urandom);
        end
      @(negedge clk);
    end
    fill = 1'b0;
  endtask

  task automatic pulse_grant();
    out_grant = 1'b1;
    merger_granted = 1'b1;
    merger_credits = 8;
    stray_credits  = 1'b0;
    @(negedge clk);
    out_grant = 1'b0;
  endtask

  task automatic run_case();
    int start_cycle;
    int timeout;
    bit ok;

    received         = 0;
    last_word_count  = 0;
    chase_done_count = 0;
    drain_done_count = 0;
    stray_credits    = 1'b1;
    ok               = 1'b1;

    if (grant_delay < 0) begin
      pulse_grant();
      repeat (-grant_delay - 1) @(negedge clk);
    end

    block_length  = 13'(symbols);
    start_pointer = 12'(orig_ptr);
    stored_crc    = case_stored_crc;
    vector_done   = 1'b1;
    start_cycle   = cycle;
    @(negedge clk);
    vector_done   = 1'b0;

    fork
      begin
        if (grant_delay >= 0) begin
          repeat (grant_delay) @(negedge clk);
          pulse_grant();
        end
      end
      begin
        if (cancel_at > 0) begin
          repeat (cancel_at) @(negedge clk);
          cancel = 1'b1;
          @(negedge clk);
          cancel = 1'b0;
        end
      end
    join_none

    if (cancel_at > 0) begin
      repeat (cancel_at + 2) @(negedge clk);
      merger_granted = 1'b0;
      repeat (100) begin
        @(negedge clk);
        if (busy || out_valid || chase_read_enable || output_store_enable || outbuf_write_enable) begin
          $display("ERROR %0d: back end still active after cancel", cycle);
          errors++;
          ok = 1'b0;
        end
      end
      disable fork;
      $display("CASE %0s: cancelled at %0d, %0d bytes sent before it", case_name, cancel_at, received);
    end else begin
      timeout = 40 * symbols + 2 * expected_length + grant_delay + 2000;
      while (drain_done_count == 0 && cycle - start_cycle < timeout)
        @(negedge clk);
      repeat (20) @(negedge clk);
      disable fork;
      if (drain_done_count != 1 || chase_done_count != 1 || last_word_count != 1) begin
        $display("ERROR: %0s chase_done %0d, drain_done %0d, last words %0d", case_name,
                 chase_done_count, drain_done_count, last_word_count);
        ok = 1'b0;
      end
      if (drain_done_cycle != last_word_cycle || chase_done_cycle > drain_done_cycle) begin
        $display("ERROR: %0s chase_done at %0d, last word at %0d, drain_done at %0d", case_name,
                 chase_done_cycle, last_word_cycle, drain_done_cycle);
        ok = 1'b0;
      end
      if (busy) begin
        $display("ERROR: %0s busy after drain_done", case_name);
        ok = 1'b0;
      end
      if (received != expected_length) begin
        $display("ERROR: %0s received %0d bytes, expected %0d", case_name, received, expected_length);
        ok = 1'b0;
      end
      for (int i = 0; i < expected_length && i < received; i++)
        if (received_bytes[i] !== expected[i]) begin
          $display("ERROR: %0s byte %0d is %02x, expected %02x", case_name, i, received_bytes[i], expected[i]);
          ok = 1'b0;
          break;
        end
      if (last_crc !== case_crc || last_crc_ok !== (case_crc == case_stored_crc)) begin
        $display("ERROR: %0s crc %08x ok %0d, expected %08x ok %0d", case_name, last_crc, last_crc_ok,
                 case_crc, case_crc == case_stored_crc);
        ok = 1'b0;
      end
      $display("CASE %0s: %0d symbols, %0d bytes, chase %0d cycles, last word %0d cycles after chase_done, %0d cycles in all",
               case_name, symbols, expected_length, chase_done_cycle - start_cycle,
               last_word_cycle - chase_done_cycle, drain_done_cycle - start_cycle);
    end

    // Let the last credits come back before the next case
    while (credit_head != credit_tail)
      @(negedge clk);
    if (errors != 0)
      ok = 1'b0;
    errors = 0;
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0s", case_name);
    end
  endtask

  initial begin
    string path;
    int code;
    int seed;

    if (!$value$plusargs("vectors=%s", path))
      path = "vectors.txt";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %0s", path);
    code = $fscanf(fd, "%h", case_count);

    reset_n        = 1'b0;
    cancel         = 1'b0;
    vector_done    = 1'b0;
    out_grant      = 1'b0;
    fill           = 1'b0;
    block_length   = '0;
    start_pointer  = '0;
    stored_crc     = '0;
    merger_granted = 1'b0;
    credit_head    = 0;
    credit_tail    = 0;
    stray_credits  = 1'b0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int c = 0; c < case_count; c++) begin
      load_case();
      fill_memories();
      repeat (1 + $urandom % 20) @(negedge clk);
      run_case();
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "lane_back unit test failed");
    $finish;
  end

endmodule
