// Output skid FIFO and pixel credits
// The output register is the FIFO head and takes a beat straight from the slice when the store is
// empty. The credit counter holds every beat accepted at the input and not yet sent, so the
// registered credit never admits more beats than the head and the store can hold.
module ltm_out_fifo #(
  parameter int WIDTH = 74,
  parameter int DEPTH = 18
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             beat_in,
  output logic             credit,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  import ltm_pkg::*;

  localparam int STORE = DEPTH - 1;
  localparam int INDEX_W = $clog2(STORE);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // head and store control
  logic               pop;
  logic               head_free;
  logic               store_empty;
  logic               take_store;
  logic               bypass;
  logic               store_write;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] store_count;
  logic [WIDTH-1:0]   store [STORE];

  assign pop = out_valid & out_ready;
  assign head_free = !out_valid | pop;
  assign store_empty = store_count == '0;
  assign take_store = head_free & !store_empty;
  assign bypass = head_free & store_empty & in_valid;
  assign store_write = in_valid & !bypass;

  // The early reset clears the output valid a cycle before the store is flushed, so that
  // pix_out_tvalid is low in every cycle of rst.
  always_ff @(posedge clk) begin
    if (rst_early | rst) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= !store_empty | in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_store | bypass) begin
      out_data <= store_empty ? in_data : store[read_index];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE; i++) begin
      if (store_write && write_index == INDEX_W'(i)) begin
        store[i] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      store_count <= '0;
    end else begin
      if (store_write) begin
        write_index <= (write_index == INDEX_W'(STORE - 1)) ? '0 : write_index + 1'b1;
      end
      if (take_store) begin
        read_index <= (read_index == INDEX_W'(STORE - 1)) ? '0 : read_index + 1'b1;
      end
      store_count <= store_count + COUNT_W'(store_write) - COUNT_W'(take_store);
    end
  end

  // Credits. The three outcomes are compared ahead so that the late beat_in and out_ready only
  // select among them.
  logic [COUNT_W-1:0] outstanding;
  logic               room_after_beat;
  logic               room_now;
  logic               room_after_pop;
  logic               credit_next;

  assign room_after_beat = outstanding < COUNT_W'(DEPTH - 1);
  assign room_now = outstanding < COUNT_W'(DEPTH);
  assign room_after_pop = outstanding <= COUNT_W'(DEPTH);

  always_comb begin
    case ({beat_in, pop})
      2'b10: credit_next = room_after_beat;
      2'b01: credit_next = room_after_pop;
      default: credit_next = room_now;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      credit <= 1'b0;
    end else begin
      credit <= credit_next;
      case ({beat_in, pop})
        2'b10: outstanding <= outstanding + 1'b1;
        2'b01: outstanding <= outstanding - 1'b1;
        default: begin
        end
      endcase
    end
  end

  // overflow guards
  assert property (@(posedge clk) disable iff (rst) store_write |-> store_count < COUNT_W'(STORE));
  assert property (@(posedge clk) disable iff (rst) outstanding <= COUNT_W'(DEPTH));

endmodule
