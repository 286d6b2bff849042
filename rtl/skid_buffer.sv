// ============================================================================
// skid_buffer.sv : two-entry buffer behind a registered ready
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             in_take;
  logic             out_take;

  assign in_take   = in_valid && in_ready;
  assign out_valid = (count != 2'd0);
  assign out_take  = out_valid && out_ready;
  assign out_data  = read_pointer ? entry1 : entry0;

  always_comb begin
    count_next = count;
    if (in_take && !out_take) begin
      count_next = count + 2'd1;
    end
    if (out_take && !in_take) begin
      count_next = count - 2'd1;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (in_take && !write_pointer) begin
      entry0 <= in_data;
    end
    if (in_take && write_pointer) begin
      entry1 <= in_data;
    end
  end

  // Ready is registered, so it must fall while one entry is still free: the
  // word presented in the cycle after the fall is taken into that entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      in_ready      <= 1'b0;
    end else begin
      if (in_take) begin
        write_pointer <= !write_pointer;
      end
      if (out_take) begin
        read_pointer <= !read_pointer;
      end
      count    <= count_next;
      in_ready <= (count_next != 2'd2);
      assert (!(in_take && count == 2'd2));
    end
  end

endmodule
