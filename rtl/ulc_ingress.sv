// Antenna stream ingress with beat alignment, subcarrier admission and the weight generator commands.
module ulc_ingress
  import ulc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,              // port pin, clears ant_ready at once
  input  logic         first_n,
  input  logic         reset_n,
  input  logic         scan_en,

  // ANTENNA PORT
  input  logic         ant_valid,
  output logic         ant_ready,
  input  logic [191:0] ant_data,
  input  logic         ant_sym,
  input  logic         ant_prb,

  // SETTINGS
  input  logic         enable_setting,
  input  logic [3:0]   shift_setting,

  // BEAM PORT RETURN
  input  logic         beam_taken,

  // GENERATOR COMMANDS
  output logic         command_valid,
  output logic         command_abort,
  output logic         command_prepare,
  output logic [8:0]   command_prb,
  output logic         command_bank,
  output logic [1:0]   command_tag,
  input  logic         prepare_done,
  input  logic [1:0]   done_tag,

  // SAMPLE SPINE
  output logic [191:0] beat_data,
  output logic         beat_capture,
  output logic [2:0]   beat_column,
  output logic         start_valid,
  output logic         start_bank,
  output logic [5:0]   start_tag,          // {sym, prb, shift}

  // EVENTS AND STATUS
  output logic         sym_error,
  output logic         prb_error,
  output logic         align_error,
  output logic         subcarrier_admitted,
  output logic         aligned,
  output logic         weights_ready
);

  localparam int CREDIT_BEATS = 32;
  localparam int SUBCARRIER_BEATS = 8;
  localparam int PRB_SUBCARRIERS = 12;
  localparam logic [8:0] LAST_PRB = 9'(PRBS - 1);
  localparam logic [3:0] GAP_FULL = 4'(SUBCARRIER_CYCLES);
  localparam logic [3:0] GAP_NEEDED = 4'(SUBCARRIER_CYCLES - 1);
  localparam logic [5:0] CREDIT_LIMIT = 6'(CREDIT_BEATS - SUBCARRIER_BEATS);

  logic         port_open;
  logic         transfer;
  logic         enabled;
  logic         enable_rise;
  logic         enable_fall;
  logic         running;
  logic [2:0]   beat_count;
  logic         beat_zero;
  logic         first_prb;
  logic         first_sym;
  logic         beat_admit;
  logic         beat_sym;
  logic         beat_realign;
  logic         beat_misplaced;
  logic         swap;
  logic         restart;
  logic         compute_bank;
  logic         compute_bank_next;
  logic [8:0]   prepared_prb;
  logic [8:0]   next_prb;
  logic [1:0]   prepare_tag;
  logic         prepare_command;
  logic         done_seen;
  logic [1:0]   done_seen_tag;
  logic [3:0]   shift_current;
  logic [3:0]   shift_applied;
  logic [5:0]   credit_used;
  logic [3:0]   since_admit;
  logic [3:0]   prb_length;
  logic         prb_open;
  logic         next_is_last;
  logic         admit_allowed;
  logic         data_clock;

  assign port_open = rst_n & first_n & reset_n;
  assign transfer = ant_valid & ant_ready;

  // ENABLE EDGES
  assign enable_rise = ~enabled & enable_setting;
  assign enable_fall = enabled & ~enable_setting;
  assign running = enabled & enable_setting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= enable_setting;
    end
  end

  // BEAT COUNT AND ALIGNMENT
  // A beat with ant_sym is beat 0, so the next one is beat 1.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned <= 1'b0;
      beat_count <= '0;
    end else begin
      if (enable_rise) begin
        aligned <= 1'b0;
      end else if (transfer && ant_sym) begin
        aligned <= 1'b1;
      end
      if (transfer) begin
        beat_count <= ant_sym ? 3'd1 : beat_count + 3'd1;
      end
    end
  end

  // SUBCARRIER MARKERS
  assign beat_zero = transfer & (ant_sym | (aligned & (beat_count == 3'd0)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_prb <= 1'b0;
      first_sym <= 1'b0;
    end else if (beat_zero) begin
      first_prb <= ant_sym | ant_prb;
      first_sym <= ant_sym;
    end
  end

  // INGRESS REGISTER
  ulc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    beat_data <= ant_data;
  end

  always_ff @(posedge clk) begin
    beat_column <= ant_sym ? 3'd0 : beat_count;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_capture <= 1'b0;
      beat_admit <= 1'b0;
      beat_sym <= 1'b0;
      beat_realign <= 1'b0;
      beat_misplaced <= 1'b0;
    end else begin
      beat_capture <= transfer & (aligned | ant_sym);
      beat_admit <= transfer & aligned & ~ant_sym & (beat_count == 3'd7);
      beat_sym <= transfer & ant_sym;
      beat_realign <= transfer & aligned & ant_sym & (beat_count != 3'd0);
      beat_misplaced <= transfer & aligned & ~ant_sym & ant_prb & (beat_count != 3'd0);
    end
  end

  // ADMISSION DECODE
  // A subcarrier that begins a PRB swaps to the bank prepared for it.
  assign swap = beat_admit & first_prb;
  assign restart = beat_sym & (prepared_prb != 9'd0);
  assign next_prb = (prepared_prb == LAST_PRB) ? 9'd0 : prepared_prb + 9'd1;
  assign compute_bank_next = beat_admit ? compute_bank ^ first_prb : compute_bank;
  assign shift_applied = first_sym ? shift_setting : shift_current;

  assign start_valid = beat_admit;
  assign start_bank = compute_bank_next;
  assign start_tag = {first_sym, first_prb, shift_applied};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compute_bank <= 1'b0;
      shift_current <= '0;
    end else if (beat_admit) begin
      compute_bank <= compute_bank_next;
      shift_current <= shift_applied;
    end
  end

  // PREPARED PRB AND COMMANDS
  // The ingress owns the prepared PRB, so the symbol check never waits for the generator.
  // A disable also moves the tag on, so that a done pulse sent before the abort reaches the generator is dropped.
  assign prepare_command = enable_rise | (running & (swap | restart));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prepared_prb <= '0;
      prepare_tag <= '0;
    end else begin
      if (enable_rise || restart) begin
        prepared_prb <= '0;
      end else if (swap) begin
        prepared_prb <= next_prb;
      end
      if (prepare_command || enable_fall) begin
        prepare_tag <= prepare_tag + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_abort <= 1'b0;
      command_prepare <= 1'b0;
    end else begin
      command_valid <= prepare_command | enable_fall;
      command_abort <= enable_fall | (running & restart);
      command_prepare <= prepare_command;
    end
  end

  always_ff @(posedge clk) begin
    command_prb <= swap ? next_prb : 9'd0;
    command_bank <= ~compute_bank_next;
    command_tag <= prepare_tag + 2'd1;
  end

  // WEIGHTS READY
  // A done pulse carries the tag of its command, so one still on its way when a new command leaves is dropped.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= prepare_done;
    end
  end

  always_ff @(posedge clk) begin
    done_seen_tag <= done_tag;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weights_ready <= 1'b0;
    end else if (enable_rise || enable_fall || swap || restart) begin
      weights_ready <= 1'b0;
    end else if (done_seen && (done_seen_tag == prepare_tag)) begin
      weights_ready <= 1'b1;
    end
  end

  // CREDIT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_used <= '0;
    end else begin
      credit_used <= credit_used + (beat_admit ? 6'(SUBCARRIER_BEATS) : 6'd0) - {5'd0, beam_taken};
    end
  end

  // COMPUTE SPACING
  // The count is 2 in the second cycle after the admitted beat, when it is first read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      since_admit <= GAP_FULL;
    end else if (beat_admit) begin
      since_admit <= 4'd2;
    end else if (since_admit != GAP_FULL) begin
      since_admit <= since_admit + 4'd1;
    end
  end

  // PRB LENGTH
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prb_open <= 1'b0;
      prb_length <= '0;
    end else if (enable_rise) begin
      prb_open <= 1'b0;
    end else if (swap) begin
      prb_open <= 1'b1;
      prb_length <= 4'd1;
    end else if (beat_admit && (prb_length != 4'hf)) begin
      prb_length <= prb_length + 4'd1;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sym_error <= 1'b0;
      prb_error <= 1'b0;
      align_error <= 1'b0;
      subcarrier_admitted <= 1'b0;
    end else begin
      sym_error <= restart;
      prb_error <= swap & prb_open & (prb_length != 4'(PRB_SUBCARRIERS));
      align_error <= beat_realign | beat_misplaced;
      subcarrier_admitted <= beat_admit;
    end
  end

  // READY ONE CYCLE AHEAD
  // The next beat completes a subcarrier when it will be beat 7 of an aligned stream.
  assign next_is_last = aligned & ~enable_rise & (transfer ? (~ant_sym & (beat_count == 3'd6)) : (beat_count == 3'd7));
  assign admit_allowed = (credit_used <= CREDIT_LIMIT) & (since_admit >= GAP_NEEDED) & (~first_prb | weights_ready);

  always_ff @(posedge clk) begin
    ant_ready <= port_open & enable_setting & (~next_is_last | admit_allowed);
  end

endmodule
