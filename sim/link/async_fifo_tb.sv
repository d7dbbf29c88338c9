`timescale 1ps/1ps
module async_fifo_tb;

  localparam int WIDTH = 72;

  int unsigned seed = 1;
  int          write_period = 8000;
  int          read_period = 11111;
  int          run_us = 400;
  int          passed = 0;
  int          failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("%0t ps FAIL: %s", $realtime, message);
    end
  endtask

  function automatic int unsigned step(input int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // {reset epoch when prepared, number, check}; a gap is allowed only across a reset between two acceptances
  function automatic logic [WIDTH-1:0] word_of(input longint number, input int epoch);
    return {8'(epoch), 56'(number), 8'(number) ^ 8'(epoch) ^ 8'hA5};
  endfunction

  logic write_clock = 1'b0;
  logic read_clock = 1'b0;
  logic write_reset = 1'b1;
  logic read_reset = 1'b1;
  bit   reader_stall = 1'b0;
  bit   verbose = 1'b0;
  int   reset_count = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("write_period=%d", write_period));
    void'($value$plusargs("read_period=%d", read_period));
    void'($value$plusargs("run_us=%d", run_us));
    verbose = $test$plusargs("verbose");
  end

  initial begin
    #1;
    forever #(write_period / 2) write_clock = ~write_clock;
  end

  initial begin
    #1;
    forever #(read_period / 2) read_clock = ~read_clock;
  end

  generate
    for (genvar s = 0; s < 2; s++) begin : copy
      logic             write_valid;
      logic             write_ready;
      logic [WIDTH-1:0] write_data;
      logic [8:0]       write_count;
      logic             write_flushing;
      logic             write_peer_reset;
      logic             read_valid;
      logic             read_ready;
      logic [WIDTH-1:0] read_data;
      logic             read_flushing;
      logic             read_peer_reset;

      async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(8), .SPLIT(s + 1)) fifo (
        .write_clock, .write_reset, .write_valid, .write_ready, .write_data, .write_count,
        .write_flushing, .write_peer_reset,
        .read_clock, .read_reset, .read_valid, .read_ready, .read_pause(1'b0), .read_data,
        .read_flushing, .read_peer_reset);

      // writer: valid and data hold until taken
      longint      next_number;
      int          accept_epoch [4096];
      int unsigned write_state;
      int          written;
      int          accepted_in_reset;
      initial begin
        write_state = seed * 7 + s * 1000 + 1;
        next_number = 0;
        written = 0;
        accepted_in_reset = 0;
      end

      always @(posedge write_clock) begin
        if (write_reset) begin
          write_valid <= 1'b0;
          write_data <= word_of(next_number, reset_count);
        end else if (write_valid && write_ready) begin
          if (write_reset)
            accepted_in_reset++;
          accept_epoch[next_number % 4096] = reset_count;
          written++;
          next_number = next_number + 1;
          write_data <= word_of(next_number, reset_count);
          write_state = step(write_state);
          write_valid <= (write_state % 8) != 0;
        end else if (!write_valid) begin
          write_state = step(write_state);
          write_valid <= (write_state % 4) != 0;
        end
        check(write_count <= 9'd256 || write_flushing, $sformatf("copy %0d: write count %0d", s, write_count));
      end

      // reader: every word intact, numbers strictly rising, no gap without a reset in between
      longint      last_number;
      bit          have_last;
      int          last_epoch;
      int unsigned read_state;
      int          received;
      int          received_since_reset;
      int          delivered_in_reset;
      int          peer_resets;
      logic        peer_reset_before;
      initial begin
        read_state = seed * 13 + s * 1000 + 5;
        have_last = 1'b0;
        received = 0;
        received_since_reset = 0;
        delivered_in_reset = 0;
        peer_resets = 0;
        peer_reset_before = 1'b0;
      end

      always @(posedge read_clock) begin
        if (read_valid && read_ready) begin
          if (read_reset)
            delivered_in_reset++;
          check(read_data[7:0] == (read_data[15:8] ^ read_data[71:64] ^ 8'hA5), $sformatf("copy %0d: word %h damaged", s, read_data));
          if (have_last) begin
            if (accept_epoch[read_data[19:8]] == last_epoch)
              check(longint'(read_data[63:8]) == last_number + 1,
                    $sformatf("copy %0d: word %0d after %0d with no reset", s, read_data[63:8], last_number));
            else
              check(longint'(read_data[63:8]) > last_number,
                    $sformatf("copy %0d: word %0d after %0d", s, read_data[63:8], last_number));
          end
          last_number = longint'(read_data[63:8]);
          last_epoch = accept_epoch[read_data[19:8]];
          have_last = 1'b1;
          received++;
          received_since_reset++;
        end
        if (read_peer_reset && !peer_reset_before)
          peer_resets++;
        peer_reset_before = read_peer_reset;
        read_state = step(read_state);
        read_ready <= !reader_stall && (read_state % 3) != 0;
      end
    end
  endgenerate

  // resets alone and together, in mid-traffic, with a full FIFO and with access in the first cycle after
  int write_resets = 0;
  int read_resets = 0;

  task automatic pulse_write(input int cycles);
    @(negedge write_clock);
    write_reset = 1'b1;
    reset_count++;
    write_resets++;
    if (verbose)
      $display("%0t ps write reset for %0d cycles", $realtime, cycles);
    repeat (cycles) @(negedge write_clock);
    write_reset = 1'b0;
  endtask

  task automatic pulse_read(input int cycles);
    @(negedge read_clock);
    read_reset = 1'b1;
    reset_count++;
    read_resets++;
    if (verbose)
      $display("%0t ps read reset for %0d cycles", $realtime, cycles);
    repeat (cycles) @(negedge read_clock);
    read_reset = 1'b0;
  endtask

  initial begin
    int unsigned state;
    int          choice;
    int          length;
    int          other;
    realtime     end_time;
    #1;
    state = seed * 31 + 3;
    reset_count = 1;
    #(200000);
    @(negedge write_clock);
    write_reset = 1'b0;
    @(negedge read_clock);
    read_reset = 1'b0;
    end_time = real'(run_us) * 1.0e6;
    #(2.0e6);
    copy[0].peer_resets = 0;
    copy[1].peer_resets = 0;

    // fill, check that nothing is lost at full, then drain
    #(20.0e6);
    reader_stall = 1'b1;
    #(real'(write_period) * 600.0);
    check(copy[0].write_count == 9'd256 && !copy[0].write_ready, "SPLIT 1 full at 256");
    check(copy[1].write_count == 9'd256 && !copy[1].write_ready, "SPLIT 2 full at 256");
    reader_stall = 1'b0;
    #(10.0e6);

    while ($realtime < end_time - 30.0e6) begin
      state = step(state);
      #(real'(2000 + state % 8000) * 1000.0);
      state = step(state);
      choice = int'(state % 6);
      state = step(state);
      length = 1 + int'(state % 40);
      state = step(state);
      other = 1 + int'(state % 10);
      case (choice)
        0: pulse_write(1);
        1: pulse_read(1);
        2: pulse_write(length);
        3: pulse_read(length);
        4: fork
             pulse_write(other);
             pulse_read(length % 10 + 1);
           join
        default: begin
          reader_stall = 1'b1;
          if (verbose)
            $display("%0t ps reader stalls", $realtime);
          #(4.0e6);
          if (length % 2 == 0)
            pulse_write(3);
          else
            pulse_read(3);
          #(1.0e6);
          reader_stall = 1'b0;
        end
      endcase
      copy[0].received_since_reset = 0;
      copy[1].received_since_reset = 0;
      #(10.0e6);
      check(copy[0].received_since_reset > 50, "SPLIT 1 resumes after a reset");
      check(copy[1].received_since_reset > 50, "SPLIT 2 resumes after a reset");
    end

    #(end_time - $realtime);
    check(copy[0].accepted_in_reset == 0 && copy[1].accepted_in_reset == 0, "no write accepted in reset");
    check(copy[0].delivered_in_reset == 0 && copy[1].delivered_in_reset == 0, "no read delivered in reset");
    check(copy[0].peer_resets == write_resets && copy[1].peer_resets == write_resets,
          $sformatf("read side saw %0d and %0d write resets of %0d", copy[0].peer_resets, copy[1].peer_resets, write_resets));
    $display("write %0d ps, read %0d ps: %0d write and %0d read resets; received %0d and %0d words",
             write_period, read_period, write_resets, read_resets, copy[0].received, copy[1].received);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "async FIFO test failed");
    $finish;
  end

endmodule
