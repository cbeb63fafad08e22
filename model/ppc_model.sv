// Transaction-level reference of the pyramid patch cache. It gives the sample
// and outside flag of a request from the level entry and the memory contents,
// and the line addresses a request may read, with no notion of cycles. Memory
// is a pure function of the byte address, so the model needs no storage.
`timescale 1ns/1ps
package ppc_model;

  typedef struct packed {
    logic [39:0] base;
    logic [12:0] width;
    logic [12:0] height;
    logic [8:0]  stride;
  } level_entry_t;

  typedef struct packed {
    logic [15:0] sample;
    logic        outside;
  } result_t;

  // Quad of a request after the border rule
  typedef struct packed {
    logic [11:0] x0;
    logic [11:0] y0;
    logic [7:0]  fx;
    logic [7:0]  fy;
    logic        outside;
  } quad_t;

  // Memory contents
  function automatic logic [7:0] memory_byte(logic [39:0] address);
    logic [63:0] mix;
    mix = {24'h0, address} ^ 64'h9E37_79B9_7F4A_7C15;
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 31);
    mix = mix * 64'h94D0_49BB_1331_11EB;
    mix = mix ^ (mix >> 29);
    return mix[63:56] ^ mix[39:32];
  endfunction

  function automatic logic [255:0] memory_beat(logic [39:0] line_addr, int beat);
    logic [255:0] data;
    for (int k = 0; k < 32; k++)
      data[8*k +: 8] = memory_byte(line_addr + 40'(32 * beat + k));
    return data;
  endfunction

  // Addressing
  function automatic logic [39:0] line_address(level_entry_t entry, int unsigned tile_x,
                                               int unsigned tile_y);
    logic [63:0] offset;
    offset = (64'(tile_y) * 64'(entry.stride) + 64'(tile_x)) * 64;
    return 40'({entry.base[39:6], 6'b0} + offset[39:0]);
  endfunction

  function automatic logic [39:0] pixel_address(level_entry_t entry, int unsigned x,
                                                int unsigned y);
    return line_address(entry, x >> 4, y >> 2) + 40'((y & 3) * 16 + (x & 15));
  endfunction

  function automatic logic [7:0] pixel(level_entry_t entry, int unsigned x, int unsigned y);
    return memory_byte(pixel_address(entry, x, y));
  endfunction

  // Border rules
  function automatic quad_t make_quad(level_entry_t entry, logic [19:0] x, logic [19:0] y,
                                      bit revision_b);
    quad_t quad;
    quad.x0 = x[19:8];
    quad.y0 = y[19:8];
    quad.fx = x[7:0];
    quad.fy = y[7:0];
    quad.outside = (13'(quad.x0) >= entry.width) || (13'(quad.y0) >= entry.height);

    // Revision B replicates the edge by dropping the weight
    if (revision_b && !quad.outside) begin
      if (13'(quad.x0) + 13'd1 == entry.width) quad.fx = 0;
      if (13'(quad.y0) + 13'd1 == entry.height) quad.fy = 0;
    end
    return quad;
  endfunction

  function automatic logic [15:0] bilinear(logic [7:0] p00, logic [7:0] p10, logic [7:0] p01,
                                           logic [7:0] p11, logic [7:0] fx, logic [7:0] fy);
    int unsigned h0, h1, sum;
    h0  = p00 * (256 - fx) + p10 * fx;
    h1  = p01 * (256 - fx) + p11 * fx;
    sum = h0 * (256 - fy) + h1 * fy + 128;
    return 16'(sum >> 8);
  endfunction

  function automatic result_t sample(level_entry_t entry, logic [19:0] x, logic [19:0] y,
                                     bit revision_b);
    result_t result;
    quad_t quad;
    logic [7:0] p00, p10, p01, p11;
    int unsigned x1, y1;

    quad = make_quad(entry, x, y, revision_b);
    result.outside = quad.outside;
    result.sample = 0;
    if (quad.outside) return result;

    x1 = quad.x0 + 1;
    y1 = quad.y0 + 1;
    p00 = pixel(entry, quad.x0, quad.y0);
    p10 = pixel(entry, x1, quad.y0);
    p01 = pixel(entry, quad.x0, y1);
    p11 = pixel(entry, x1, y1);

    // Zero weights take the in-image pixels, as revision B's texel select does
    if (quad.fx == 0) begin
      p10 = p00;
      p11 = p01;
    end
    if (quad.fy == 0) begin
      p01 = p00;
      p11 = p10;
    end
    result.sample = bilinear(p00, p10, p01, p11, quad.fx, quad.fy);
    return result;
  endfunction

  // Lines a request may read: every distinct corner line in revision A, and
  // only corners with a nonzero weight towards them in revision B.
  function automatic int corner_lines(level_entry_t entry, logic [19:0] x, logic [19:0] y,
                                      bit revision_b, output logic [39:0] lines[4]);
    quad_t quad;
    int count;
    logic [39:0] address;
    bit needed;

    quad = make_quad(entry, x, y, revision_b);
    count = 0;
    if (quad.outside) return 0;
    for (int corner = 0; corner < 4; corner++) begin
      int unsigned column, row;
      column = (corner & 1) ? quad.x0 + 1 : quad.x0;
      row = (corner & 2) ? quad.y0 + 1 : quad.y0;
      needed = 1;
      if (revision_b && (corner & 1) && quad.fx == 0) needed = 0;
      if (revision_b && (corner & 2) && quad.fy == 0) needed = 0;
      address = line_address(entry, column >> 4, row >> 2);
      for (int k = 0; k < count; k++)
        if (lines[k] == address) needed = 0;
      if (needed) begin
        lines[count] = address;
        count++;
      end
    end
    return count;
  endfunction

endpackage
