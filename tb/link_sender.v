// Link sender model with the forwarded clock centered in the data eye
`timescale 1ps/1fs

module link_sender #(
    parameter LINK = 0,
    parameter LANES = 4,
    parameter string WORDS_ARG = "link0",
    parameter string DEFAULT_FILE = "",
    parameter real PPM = 0.0,
    parameter real DRIFT_PPM = 20.0,
    parameter real DRIFT_PERIOD_NS = 30000.0,
    parameter real START_PS = 0.0,
    parameter FIRST_FALLING = 0
) (
    input start,
    output reg clk_p,
    output reg [LANES-1:0] data_p,
    output reg [31:0] sent,
    output reg finished,
    output reg clock_stopped
);

  localparam [31:0] SYNC = 32'hF1AC3B5D;
  localparam BIT_TIMES = 32 / LANES;
  localparam MAX_WORDS = 1 << 20;
  localparam MAX_FAULTS = 64;
  localparam NOMINAL_HALF_PS = 1250.0;

  localparam FAULT_STOP = 0;
  localparam FAULT_STALL = 1;
  localparam FAULT_GARBLE = 2;
  localparam FAULT_SLIP = 3;

  reg [31:0] words [0:MAX_WORDS-1];
  integer word_count = 0;

  integer fault_count = 0;
  integer fault_kind [0:MAX_FAULTS-1];
  integer fault_word [0:MAX_FAULTS-1];
  real fault_amount [0:MAX_FAULTS-1];
  reg fault_forever [0:MAX_FAULTS-1];
  reg fault_done [0:MAX_FAULTS-1];

  integer log_file = 0;

  // word file and fault list
  task load;
    string path, line, token, link_token, action, amount_token;
    integer fd, status, link_number, at_word;
    reg [31:0] value;
    real amount;
    begin
      if (!$value$plusargs($sformatf("%s=%%s", WORDS_ARG), path)) path = DEFAULT_FILE;
      if (path == "") begin
        $display("ERROR sender %0d: no +%s= given", LINK, WORDS_ARG);
      end else begin
        fd = $fopen(path, "r");
        if (fd == 0) $display("ERROR sender %0d: cannot open %s", LINK, path);
        while (fd != 0 && !$feof(fd)) begin
          line = "";
          token = "";
          status = $fgets(line, fd);
          if (status > 0) status = $sscanf(line, "%s", token);
          if (token.len() == 8 && $sscanf(token, "%h", value) == 1) begin
            if (word_count < MAX_WORDS) words[word_count] = value;
            word_count = word_count + 1;
          end else if (token.len() > 0 && token[0] != "/" && token[0] != "#") begin
            $display("ERROR sender %0d: bad word '%s' in %s", LINK, token, path);
          end
        end
        if (fd != 0) $fclose(fd);
      end

      // control lines: link <k> <action> <word> <amount>
      if ($value$plusargs("control=%s", path)) begin
        fd = $fopen(path, "r");
        while (fd != 0 && !$feof(fd)) begin
          line = "";
          token = "";
          link_token = "";
          action = "";
          amount_token = "";
          at_word = 0;
          status = $fgets(line, fd);
          if (status > 0)
            status = $sscanf(line, "%s %s %s %d %s", token, link_token, action, at_word, amount_token);
          if (token == "link" && $sscanf(link_token, "%d", link_number) == 1 && link_number == LINK
              && fault_count < MAX_FAULTS) begin
            fault_word[fault_count] = at_word;
            fault_forever[fault_count] = amount_token == "forever";
            amount = 0.0;
            if (amount_token != "forever") status = $sscanf(amount_token, "%f", amount);
            fault_amount[fault_count] = amount;
            fault_done[fault_count] = 1'b0;
            if (action == "stop_clock") fault_kind[fault_count] = FAULT_STOP;
            else if (action == "stall") fault_kind[fault_count] = FAULT_STALL;
            else if (action == "garble") fault_kind[fault_count] = FAULT_GARBLE;
            else if (action == "slip") fault_kind[fault_count] = FAULT_SLIP;
            else fault_kind[fault_count] = -1;
            if (fault_kind[fault_count] >= 0) fault_count = fault_count + 1;
            else $display("ERROR sender %0d: unknown action '%s'", LINK, action);
          end
        end
        if (fd != 0) $fclose(fd);
      end
      log_file = $fopen($sformatf("sender_link%0d.txt", LINK), "w");
    end
  endtask

  // frequency with a slow triangular drift
  real next_edge;
  real ppm_now;
  real phase;

  task advance_half;
    begin
      phase = (next_edge / 1000.0) / DRIFT_PERIOD_NS;
      phase = phase - $floor(phase);
      ppm_now = PPM + DRIFT_PPM * ((phase < 0.5) ? (4.0 * phase - 1.0) : (3.0 - 4.0 * phase));
      next_edge = next_edge + NOMINAL_HALF_PS / (1.0 + ppm_now * 1.0e-6);
      if (next_edge > $realtime) #(next_edge - $realtime);
    end
  endtask

  task send_bit_time(input [LANES-1:0] lanes);
    begin
      data_p = lanes;
      advance_half;
      clk_p = ~clk_p;
      advance_half;
    end
  endtask

  // faults that start before a file word
  integer garble_left = 0;
  integer slip_bits = 0;
  real resume_at;
  integer f;

  task note_fault(input string text);
    begin
      if (log_file != 0) begin
        $fdisplay(log_file, "%s %0d at_ns %0.3f", text, LINK, $realtime / 1000.0);
        $fflush(log_file);
      end
      $display("INFO sender %0d: %s at %0.3f ns", LINK, text, $realtime / 1000.0);
    end
  endtask

  task apply_faults(input integer index);
    begin
      for (f = 0; f < fault_count; f = f + 1)
        if (!fault_done[f] && fault_word[f] == index) begin
          fault_done[f] = 1'b1;
          case (fault_kind[f])
            FAULT_STOP: begin
              note_fault("stop_clock");
              clock_stopped = 1'b1;
              if (fault_forever[f]) begin
                forever #1000000;
              end
              resume_at = $realtime + fault_amount[f] * 1000.0;
              #(resume_at - $realtime);
              next_edge = $realtime;
              clock_stopped = 1'b0;
              note_fault("restart_clock");
            end
            FAULT_STALL: begin
              note_fault("stall");
              resume_at = $realtime + fault_amount[f] * 1000.0;
              while ($realtime < resume_at) send_word(SYNC);
              note_fault("resume");
            end
            FAULT_GARBLE: begin
              note_fault("garble");
              garble_left = fault_amount[f];
            end
            default: begin
              note_fault("slip");
              slip_bits = fault_amount[f];
            end
          endcase
        end
    end
  endtask

  integer t;
  reg [31:0] word;

  task send_word(input [31:0] value);
    begin
      word = value;

      // an undefined type makes every garbled word malformed and no word a sync
      if (garble_left > 0) begin
        word[31:28] = 4'hC;
        garble_left = garble_left - 1;
        if (garble_left == 0) note_fault("garble_end");
      end

      // a slip repeats the last bit time, or with a negative amount leaves
      // out the last bit times of this word, and the clock runs on
      for (t = 0; t < slip_bits; t = t + 1)
        send_bit_time(data_p);
      for (t = 0; t < BIT_TIMES + (slip_bits < 0 ? slip_bits : 0); t = t + 1)
        send_bit_time(word[32 - LANES - LANES * t +: LANES]);
      slip_bits = 0;
    end
  endtask

  integer index;
  reg loaded = 1'b0;

  initial begin
    clk_p = FIRST_FALLING ? 1'b1 : 1'b0;
    data_p = {LANES{1'b0}};
    sent = 32'd0;
    finished = 1'b0;
    clock_stopped = 1'b0;
    if (START_PS > 0.0) #(START_PS);
    next_edge = $realtime;
    index = 0;

    // sync words only until start, then the file, then sync words again
    forever begin
      if (start === 1'b1 && !loaded) begin
        load;
        loaded = 1'b1;
      end
      if (start === 1'b1 && index < word_count) begin
        apply_faults(index);
        if (log_file != 0 && (words[index][31:28] == 4'h8 || words[index][31:28] == 4'hB))
          $fdisplay(log_file, "%s %0d %06x at_ns %0.3f", words[index][31:28] == 4'h8 ? "header" : "trailer",
                    LINK, words[index][23:0], $realtime / 1000.0);
        send_word(words[index]);
        index = index + 1;
        sent = index;
        if (index == word_count) begin
          finished = 1'b1;
          note_fault("finished");
        end
      end else begin
        send_word(SYNC);
      end
    end
  end

endmodule
