// Two-entry skid buffer with a registered ready
module wcu_port_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] second;
  logic             push;
  logic             pop;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_valid = count != 2'd0;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // Occupancy and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= accept & (count_next != 2'd2);
    end
  end

  // Head and second entry
  always_ff @(posedge clk) begin
    if (count == 2'd2 && pop) begin
      out_data <= second;
    end else if ((count == 2'd0 && push) || (count == 2'd1 && push && pop)) begin
      out_data <= in_data;
    end
    if (count == 2'd1 && push && !pop) begin
      second <= in_data;
    end
  end

endmodule
