// Raw (bypass) bit packer for SPP and MRP segments, ISO/IEC 15444-1, D.6.
// It takes a whole record of up to eight bits per cycle, first bit in the
// most significant position, and gives a byte after 0xFF only seven bits.
// The last byte stays pending until more bits arrive, because a final
// 0xFF is dropped at the end of the pass.
module ebc_raw_packer (
  input  logic            clk,
  input  logic            reset,
  input  logic            enable,
  input  logic            pack,
  input  logic            finish,
  input  logic [7:0]      raw_bits,
  input  logic [3:0]      raw_count,
  output logic [1:0]      out_count,
  output logic [2:0][7:0] out_bytes,
  output logic            out_end
);

  logic [6:0] bits;
  logic [2:0] bit_count;
  logic [7:0] pending;
  logic       pending_valid;

  // bit window
  logic [14:0] window;
  logic [4:0]  total;
  logic        pending_ff;

  assign window = {bits, 8'd0} | ({raw_bits, 7'd0} >> bit_count);
  assign total = 5'(bit_count) + 5'(raw_count);
  assign pending_ff = pending_valid & (pending == 8'hFF);

  // up to two new bytes
  logic [7:0] first;
  logic       first_ready;
  logic       first_ff;
  logic [7:0] second;
  logic       second_ready;
  logic [6:0] rest;
  logic [2:0] rest_count;

  always_comb begin
    if (pending_ff) begin
      first = {1'b0, window[14:8]};
      first_ready = total >= 5'd7;
      first_ff = 1'b0;
      second = window[7:0];
      rest = window[7:1];
      rest_count = 3'(total - 5'd7);
    end else begin
      first = window[14:7];
      first_ready = total >= 5'd8;
      first_ff = &window[14:7];
      second = {1'b0, window[6:0]};
      rest = window[6:0];
      rest_count = 3'(total - 5'd8);
    end
  end

  assign second_ready = (total == 5'd15) & (pending_ff | first_ff);

  // final partial byte, padded with zeros
  logic [7:0] padded;

  assign padded = pending_ff ? {1'b0, bits} : {bits, 1'b0};

  // state and output
  logic [1:0]      count_next;
  logic [2:0][7:0] bytes_next;

  always_comb begin
    count_next = 2'd0;
    bytes_next = '0;
    if (finish) begin
      if (bit_count != 3'd0) begin
        count_next = 2'(pending_valid) + 2'd1;
        bytes_next[0] = pending_valid ? pending : padded;
        bytes_next[1] = padded;
      end else if (pending_valid && !pending_ff) begin
        count_next = 2'd1;
        bytes_next[0] = pending;
      end
    end else if (pack && first_ready) begin
      count_next = 2'(pending_valid) + 2'(second_ready);
      bytes_next[0] = pending_valid ? pending : first;
      bytes_next[1] = first;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bits <= '0;
      bit_count <= '0;
      pending <= '0;
      pending_valid <= 1'b0;
    end else if (enable && finish) begin
      bits <= '0;
      bit_count <= '0;
      pending <= '0;
      pending_valid <= 1'b0;
    end else if (enable && pack) begin
      if (second_ready) begin
        bits <= '0;
        bit_count <= '0;
        pending <= second;
        pending_valid <= 1'b1;
      end else if (first_ready) begin
        bits <= rest;
        bit_count <= rest_count;
        pending <= first;
        pending_valid <= 1'b1;
      end else begin
        bits <= window[14:8];
        bit_count <= 3'(total);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_count <= '0;
      out_bytes <= '0;
      out_end <= 1'b0;
    end else if (enable) begin
      out_count <= count_next;
      out_bytes <= bytes_next;
      out_end <= finish;
    end
  end

endmodule
