// ============================================================================
// lsf_fifo.sv : queue with optional bypass when empty
// ============================================================================

module lsf_fifo #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 4,
  parameter bit BYPASS = 1'b1,
  parameter int TAG_W  = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop,
  output logic             full,
  output logic [(TAG_W > 0 ? TAG_W : 1)-1:0] out_tag
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [CNT_W-1:0] count;
  logic             empty;
  logic             enqueue;
  logic             dequeue;

  assign empty = (count == '0);
  assign full  = (count == CNT_W'(DEPTH));

  // ---------------------------------------------------------------- head
  // With bypass, an arrival that is taken in its own cycle never occupies an entry.
  if (BYPASS) begin : g_bypass
    assign out_valid = !empty || in_valid;
    assign out_data  = empty ? in_data : entry[read_ptr];
    assign enqueue   = in_valid && !(empty && pop);
    assign dequeue   = pop && !empty;
  end else begin : g_plain
    assign out_valid = !empty;
    assign out_data  = entry[read_ptr];
    assign enqueue   = in_valid;
    assign dequeue   = pop;
  end

  // ---------------------------------------------------------------- storage
  // Every arrival is stored at write_ptr, even one that bypasses the queue,
  // so that the storage enable does not wait for pop. A bypassed arrival
  // leaves write_ptr in place and is overwritten by the next one.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_ptr] <= in_data;
    end
  end

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (enqueue) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (dequeue) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (enqueue && !dequeue) begin
        count <= count + 1'b1;
      end else if (dequeue && !enqueue) begin
        count <= count - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- head tag
  // The low TAG_W bits of the head and the occupancy are also held in their
  // own registers, so that an arbiter reading out_tag sees a flop and one
  // mux, not the read mux and the wide bypass select of the storage.
  if (TAG_W > 0) begin : g_tag
    logic [PTR_W-1:0] next_ptr;
    logic [TAG_W-1:0] head_tag;
    logic             stored;

    assign next_ptr = (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;

    always_ff @(posedge clk) begin
      if (dequeue) begin
        head_tag <= (count == CNT_W'(1)) ? in_data[TAG_W-1:0] : entry[next_ptr][TAG_W-1:0];
      end else if (empty) begin
        head_tag <= in_data[TAG_W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored <= 1'b0;
      end else if (enqueue != dequeue) begin
        stored <= enqueue || (count != CNT_W'(1));
      end
    end

    assign out_tag = (BYPASS && !stored) ? in_data[TAG_W-1:0] : head_tag;
  end else begin : g_no_tag
    assign out_tag = '0;
  end

endmodule
