// Packing of surviving triangles, three bytes each, into the byte stream of a triangle buffer.
module mow_compact_packer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  in_valid,
  input  logic                  in_flush,
  input  logic                  in_buffer,
  input  logic [LANES-1:0]      in_keep,
  input  logic [LANES*18-1:0]   in_value,
  output logic [23:0]           beat_write,
  output logic [191:0]          write_data,
  output logic                  done,
  output logic                  done_buffer,
  output logic [3:0]            done_beats
);

  // A chunk of up to LANES triangles goes through three stages: compress the
  // survivors to the front, rotate them to the byte offset of the stream, and
  // merge them with the partial beat. A flush token ends the slot. Every byte
  // is a remapped index below 64, so only its low six bits are carried.

  // SURVIVOR RANKS
  logic [2:0] rank [0:LANES-1];
  logic [2:0] count;
  logic [3:0] chunk_bytes;

  always_comb begin
    rank[0] = '0;
    for (int k = 1; k < LANES; k++) begin
      rank[k] = rank[k-1] + {2'b00, in_keep[k-1]};
    end
  end

  assign count = rank[LANES-1] + {2'b00, in_keep[LANES-1]};
  assign chunk_bytes = {1'b0, count} + {count, 1'b0};

  // COMPRESS
  logic [17:0]         survivor [0:LANES-1];
  logic [18*LANES-1:0] packed_bytes;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      survivor[r] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (k >= r && in_keep[k] && rank[k] == 3'(r)) begin
          survivor[r] = survivor[r] | in_value[18*k +: 18];
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      packed_bytes[18*r +: 18] = survivor[r];
    end
  end

  // STREAM POINTER
  logic [8:0] byte_count;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      byte_count <= '0;
    end else if (in_valid && in_flush) begin
      byte_count <= '0;
    end else if (in_valid) begin
      byte_count <= byte_count + {5'b00000, chunk_bytes};
    end
  end

  // COMPRESS STAGE REGISTERS
  logic                compress_valid;
  logic                compress_flush;
  logic                compress_buffer;
  logic [18*LANES-1:0] compress_data;
  logic [3:0]          compress_bytes;
  logic [4:0]          compress_offset;
  logic [3:0]          compress_beat;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      compress_valid <= 1'b0;
    end else begin
      compress_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    compress_flush <= in_flush;
    compress_buffer <= in_buffer;
    compress_data <= packed_bytes;
    compress_bytes <= chunk_bytes;
    compress_offset <= byte_count[4:0];
    compress_beat <= byte_count[8:5];
  end

  // ROTATE
  logic [191:0] rotate_in;
  logic [191:0] rotate_1;
  logic [191:0] rotate_2;
  logic [191:0] rotate_4;
  logic [191:0] rotate_8;
  logic [191:0] rotate_16;
  logic         chunk_full;

  assign rotate_in = {{(192-18*LANES){1'b0}}, compress_data};
  assign rotate_1 = compress_offset[0] ? {rotate_in[185:0], rotate_in[191:186]} : rotate_in;
  assign rotate_2 = compress_offset[1] ? {rotate_1[179:0], rotate_1[191:180]} : rotate_1;
  assign rotate_4 = compress_offset[2] ? {rotate_2[167:0], rotate_2[191:168]} : rotate_2;
  assign rotate_8 = compress_offset[3] ? {rotate_4[143:0], rotate_4[191:144]} : rotate_4;
  assign rotate_16 = compress_offset[4] ? {rotate_8[95:0], rotate_8[191:96]} : rotate_8;
  assign chunk_full = ({1'b0, compress_offset} + {2'b00, compress_bytes}) > 6'd31;

  // The beat writes of the merge stage are decoded here and registered, so that each clock gate of
  // the triangle buffers takes its enable straight from a flip-flop.
  logic chunk_write;

  assign chunk_write = compress_valid & (chunk_full | (compress_flush & (compress_offset != 5'd0)));

  // ROTATE STAGE REGISTERS
  logic         rotate_valid;
  logic         rotate_flush;
  logic         rotate_buffer;
  logic [191:0] rotate_data;
  logic [4:0]   rotate_offset;
  logic [3:0]   rotate_beat;
  logic         rotate_full;
  logic [23:0]  rotate_write;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      rotate_valid <= 1'b0;
      rotate_write <= '0;
    end else begin
      rotate_valid <= compress_valid;
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 12; i++) begin
          rotate_write[12*b+i] <= chunk_write & (compress_buffer == 1'(b)) & (compress_beat == 4'(i));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rotate_flush <= compress_flush;
    rotate_buffer <= compress_buffer;
    rotate_data <= rotate_16;
    rotate_offset <= compress_offset;
    rotate_beat <= compress_beat;
    rotate_full <= chunk_full;
  end

  // MERGE
  logic [191:0] partial_beat;
  logic [191:0] merged;
  logic         offset_nonzero;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      if (5'(n) < rotate_offset) begin
        merged[6*n +: 6] = partial_beat[6*n +: 6];
      end else begin
        merged[6*n +: 6] = rotate_data[6*n +: 6];
      end
    end
  end

  // A wrapped chunk leaves its tail in the low bytes of the rotated data.
  always_ff @(posedge clk) begin
    if (rotate_valid && !rotate_flush) begin
      partial_beat <= rotate_full ? rotate_data : merged;
    end
  end

  assign offset_nonzero = |rotate_offset;

  // BUFFER WRITE
  assign beat_write = rotate_write;
  assign write_data = merged;

  // SLOT DONE
  assign done = rotate_valid & rotate_flush;
  assign done_buffer = rotate_buffer;
  assign done_beats = rotate_beat + {3'b000, offset_nonzero};

endmodule
