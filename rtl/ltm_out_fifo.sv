// Output skid FIFO and pixel credits
// Beats from the slice go into a two-entry skid, straight when the store behind it is empty and
// through the store otherwise. The skid takes a beat only when it held at most one at the start of
// the cycle, so every load and store enable comes from registers and in_valid. out_ready reaches
// only the output register's last multiplexer, the skid read pointer and the counters. The credit
// counter holds every beat accepted at the input and not yet sent, so the registered credit never
// admits more beats than the skid and the store can hold.
module ltm_out_fifo #(
  parameter int WIDTH = 74,
  parameter int FLAGS = 2,
  parameter int DEPTH = 19
) (
  input  logic             clk,
  input  logic             scan_en,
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

  localparam int STORE = DEPTH - 2;
  localparam int INDEX_W = $clog2(STORE);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // skid and store control, all from registers and in_valid
  logic [1:0]         skid_count;
  logic               skid_room;
  logic               store_empty;
  logic               take_store;
  logic               bypass;
  logic               skid_load;
  logic               store_write;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] store_count;
  logic [WIDTH-1:0]   store [STORE];
  logic [WIDTH-1:0]   skid_in;
  logic [WIDTH-1:0]   store_head;

  assign skid_room = skid_count != 2'd2;
  assign store_empty = store_count == '0;
  assign take_store = skid_room & !store_empty;
  assign bypass = skid_room & store_empty & in_valid;
  assign skid_load = take_store | bypass;
  assign store_write = in_valid & !bypass;
  assign store_head = (read_index < INDEX_W'(STORE)) ? store[read_index] : store[0];
  assign skid_in = store_empty ? in_data : store_head;

  // Coarse clock gate of the store: it is written only when the skid is
  // full or the store holds beats, so at full rate without back-pressure its
  // clock does not run.
  logic store_clk;

  ltm_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_write),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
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
      if (store_write ^ take_store) begin
        store_count <= store_write ? store_count + 1'b1 : store_count - 1'b1;
      end
    end
  end

  // two-entry skid
  logic [1:0][WIDTH-1:0] skid;
  logic                  skid_write;
  logic                  skid_read;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (skid_load && skid_write == 1'(i)) begin
        skid[i] <= skid_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= 1'b0;
    end else if (skid_load) begin
      skid_write <= !skid_write;
    end
  end

  // Port side. The output register copies the skid entry that is at the head in the next cycle,
  // picked ahead for both outcomes of out_ready. These registers load in every cycle, so that
  // out_ready drives no clock gate and only the last multiplexer.
  logic             pop;
  logic [1:0]       skid_count_next;
  logic [WIDTH-1:0] head_if_pop;
  logic [WIDTH-1:0] head_if_held;
  logic [WIDTH-1:0] head_if_ready;
  logic             beat_if_pop;
  logic             beat_if_held;
  logic             beat_if_ready;

  assign pop = out_valid & out_ready;
  assign skid_count_next = skid_count + 2'(skid_load) - 2'(pop);
  assign head_if_pop = (skid_load & skid_write != skid_read) ? skid_in : skid[!skid_read];
  assign head_if_held = (skid_load & skid_write == skid_read) ? skid_in : skid[skid_read];
  assign head_if_ready = out_valid ? head_if_pop : head_if_held;

  // whether each candidate carries a beat, as the output valid will
  assign beat_if_pop = skid_count[1] | skid_load;
  assign beat_if_held = (skid_count != 2'd0) | skid_load;
  assign beat_if_ready = out_valid ? beat_if_pop : beat_if_held;

  logic [WIDTH-FLAGS-1:0] out_payload;
  logic [FLAGS-1:0]       out_flags;

  always_ff @(posedge clk) begin
    out_payload <= out_ready ? head_if_ready[WIDTH-FLAGS-1:0] : head_if_held[WIDTH-FLAGS-1:0];
  end

  // The flags (the top FLAGS bits) load as 0 with a candidate that carries no beat, and clear
  // with the output valid, so they are low whenever out_valid is low and known from reset on.
  always_ff @(posedge clk) begin
    if (rst_early | rst) begin
      out_flags <= '0;
    end else if (out_ready) begin
      out_flags <= head_if_ready[WIDTH-1:WIDTH-FLAGS] & {FLAGS{beat_if_ready}};
    end else begin
      out_flags <= head_if_held[WIDTH-1:WIDTH-FLAGS] & {FLAGS{beat_if_held}};
    end
  end

  assign out_data = {out_flags, out_payload};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_read <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_read <= skid_read ^ pop;
      skid_count <= skid_count_next;
    end
  end

  // The early reset clears the output valid a cycle before the rest, so that pix_out_tvalid is low
  // in every cycle of rst.
  always_ff @(posedge clk) begin
    if (rst_early | rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= skid_count_next != 2'd0;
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
      outstanding <= outstanding + COUNT_W'(beat_in) - COUNT_W'(pop);
    end
  end

  // overflow guards
  assert property (@(posedge clk) disable iff (rst !== 1'b0) store_write |-> store_count < COUNT_W'(STORE));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) skid_load |-> skid_count != 2'd2);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) outstanding <= COUNT_W'(DEPTH));

endmodule
