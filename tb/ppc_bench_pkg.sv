// Stimulus of the testbench: random numbers and request shapes
`timescale 1ns/1ps
package ppc_bench_pkg;

  typedef struct {
    logic [7:0]  track;
    logic [1:0]  image;
    logic [2:0]  level;
    logic [19:0] x;
    logic [19:0] y;
    int          gap;
    int          latency;  // exact cycles to the return, or 0 for no check
  } request_t;

  typedef struct {
    logic [7:0]  track;
    logic [15:0] sample;
    logic        outside;
    longint      taken;
    longint      serial;
    int          latency;
  } expected_t;

  // Per-lane queues are objects changed only through their methods. Verilator
  // drops a push to an element of an array of queues whose size is not a
  // power of two.
  class request_fifo;
    request_t items[$];

    function void push(request_t request);
      items.push_back(request);
    endfunction

    function request_t pop();
      return items.pop_front();
    endfunction

    // Counts down the idle cycles in front of the head; 1 while some remain
    function bit hold_gap();
      if (items.size() == 0 || items[0].gap == 0) return 0;
      items[0].gap--;
      return 1;
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class expected_fifo;
    expected_t items[$];

    function void push(expected_t item);
      items.push_back(item);
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // Static methods are called rather than expanded at every use, which keeps
  // the compiled bench small.
  class stimulus;
    static int unsigned random_state = 1;

    static function void seed(int unsigned value);
      random_state = value * 32'h2545_F491 + 32'h6A09_E667;
      if (random_state == 0) random_state = 1;
    endfunction

    static function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function int random_range(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    static function bit chance(int percent);
      return (next_random() % 100) < percent;
    endfunction

    static function request_t quad_request(int track, int entry, int x0, int y0, int fx, int fy,
                                           int gap = 0);
      request_t request;
      request.track = 8'(track);
      request.image = 2'(entry >> 3);
      request.level = 3'(entry & 7);
      request.x = {12'(x0), 8'(fx)};
      request.y = {12'(y0), 8'(fy)};
      request.gap = gap;
      request.latency = 0;
      return request;
    endfunction

    // Quad wholly inside one tile, with random weights
    static function request_t tile(int track, int entry, int tile_x, int tile_y, int gap = 0);
      return (quad_request(track, entry, 16 * tile_x + random_range(0, 14),
                              4 * tile_y + random_range(0, 2), random_range(0, 255),
                              random_range(0, 255), gap));
    endfunction

    // Quad that hits in a warm 4 x 4 tile region
    static function request_t region_hit(int track, int entry, int origin_tile_x,
                                         int origin_tile_y, int gap = 0);
      return (quad_request(track, entry, 16 * origin_tile_x + random_range(0, 62),
                              4 * origin_tile_y + random_range(0, 14), random_range(0, 255),
                              random_range(0, 255), gap));
    endfunction

    // Tile k of a group spread over the sets: k mod 16 is the set
    static function int spread_tile_x(int k, int origin_x);
      return origin_x + (k % 4) + 4 * (k / 16);
    endfunction

    static function int spread_tile_y(int k, int origin_y);
      return origin_y + (k / 4) % 4;
    endfunction

  endclass

endpackage
