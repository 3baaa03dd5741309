// ============================================================================
// lsf_mbist.sv : March C- memory test and initialization sweep
// ============================================================================

module lsf_mbist
  import lsf_pkg::*;
  import lsf_bank_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              start,
  output logic                              busy,
  output logic                              done,
  output logic                              failed,
  output logic [WAYS:0]                     fail_mask,

  output logic                              memory_enable,
  output logic                              memory_write,
  output logic [SET_W-1:0]                  memory_address,
  output logic                              memory_data,
  input  logic [WAYS-1:0][WAY_WORD_W-1:0]   way_read_data,
  input  logic [REPL_WORD_W-1:0]            repl_read_data
);

  // ---------------------------------------------------------------- states
  localparam logic [1:0] MODE_IDLE  = 2'd0;
  localparam logic [1:0] MODE_MARCH = 2'd1;
  localparam logic [1:0] MODE_SWEEP = 2'd2;

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [1:0]       mode;
  logic [2:0]       element;
  logic [SET_W-1:0] address;
  logic             write_phase;

  // ---------------------------------------------------------------- element decode
  logic has_read;
  logic has_write;
  logic read_value;
  logic descending;
  logic step_done;
  logic last_address;

  always_comb begin
    has_read = (element != 3'd0);
    has_write = (element != LAST_ELEMENT);
    read_value = (element == 3'd2) || (element == 3'd4);
    descending = (element == 3'd3) || (element == 3'd4);
    last_address = descending ? (address == '0) : (address == '1);
    step_done = !has_read || !has_write || write_phase;
  end

  // ---------------------------------------------------------------- sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_SWEEP;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
      busy <= 1'b1;
      done <= 1'b0;
    end else begin
      case (mode)
        MODE_IDLE: begin
          busy <= start;
          if (start) begin
            mode <= MODE_MARCH;
            element <= '0;
            address <= '0;
            write_phase <= 1'b0;
            done <= 1'b0;
          end
        end

        MODE_MARCH: begin
          if (has_read && has_write) begin
            write_phase <= !write_phase;
          end
          if (step_done) begin
            if (last_address) begin
              element <= element + 1'b1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? '1 : '0;
              if (element == LAST_ELEMENT) begin
                mode <= MODE_SWEEP;
                done <= 1'b1;
              end
            end else begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end
          end
        end

        default: begin
          address <= address + 1'b1;
          if (address == '1) begin
            mode <= MODE_IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- macro access
  logic reading;

  assign reading = (mode == MODE_MARCH) && has_read && !write_phase;

  always_comb begin
    memory_enable = (mode != MODE_IDLE);
    memory_write = (mode == MODE_SWEEP) || ((mode == MODE_MARCH) && !reading);
    memory_address = address;
    memory_data = (mode == MODE_MARCH) && (element[0] == 1'b1);
  end

  // ---------------------------------------------------------------- compare
  // Read data is compared in the cycle after the read edge.
  logic          check_valid;
  logic          check_value;
  logic [WAYS:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      check_value <= read_value;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      mismatch[w] = (way_read_data[w] != {WAY_WORD_W{check_value}});
    end
    mismatch[WAYS] = (repl_read_data != {REPL_WORD_W{check_value}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_mask <= '0;
    end else if ((mode == MODE_IDLE) && start) begin
      fail_mask <= '0;
    end else if (check_valid) begin
      fail_mask <= fail_mask | mismatch;
    end
  end

  assign failed = |fail_mask;

endmodule
