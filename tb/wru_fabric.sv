`timescale 1ns/1ps

module wru_fabric (
  input  logic         clk,
  input  logic         aresetn,
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam logic [255:0] UNWRITTEN = {8{32'hBAD0_5EED}};
  localparam int QUEUE_LIMIT = 8;

  // behaviour knobs, set by the testbench
  int unsigned ready_percent = 100;
  int unsigned write_latency_min = 2;
  int unsigned write_latency_max = 12;
  int unsigned read_latency_min = 2;
  int unsigned read_latency_max = 12;
  longint stall_until = 0;
  bit read_hold = 0;
  bit write_error_next = 0;
  bit read_error_next = 0;

  // counters
  int unsigned write_bursts = 0;
  int unsigned read_bursts = 0;
  int unsigned write_beats = 0;
  int unsigned empty_beats = 0;
  int unsigned error_responses = 0;
  logic [3:0] last_awid;

  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int          beats;
    longint      due;
  } burst_t;

  typedef struct {
    logic [39:0]  address;
    logic [255:0] data;
    logic [31:0]  strobes;
  } beat_t;

  logic [255:0] memory [logic [34:0]];
  burst_t address_queue[$];
  burst_t response_queue[$];
  burst_t read_queue[$];
  beat_t  held_beats[$];
  int     write_count = 0;
  int     read_count = 0;
  longint cycle = 0;

  function automatic int unsigned latency(int unsigned low, int unsigned high);
    return (high > low) ? $urandom_range(high, low) : low;
  endfunction

  function automatic bit ready_draw();
    return $urandom_range(99) < ready_percent;
  endfunction

  function automatic logic [255:0] load(logic [39:0] address);
    if (memory.exists(address[39:5]))
      return memory[address[39:5]];
    return UNWRITTEN;
  endfunction

  // memory changes only when the write response leaves
  function automatic void store_burst(int beats);
    beat_t beat;
    logic [255:0] word;
    for (int i = 0; i < beats; i++) begin
      beat = held_beats.pop_front();
      word = load(beat.address);
      for (int b = 0; b < 32; b++)
        if (beat.strobes[b])
          word[8*b +: 8] = beat.data[8*b +: 8];
      memory[beat.address[39:5]] = word;
    end
  endfunction

  function automatic bit stalled();
    return cycle < stall_until;
  endfunction

  // back to the state at time zero
  task automatic clear();
    ready_percent = 100;
    write_latency_min = 2;
    write_latency_max = 12;
    read_latency_min = 2;
    read_latency_max = 12;
    stall_until = 0;
    read_hold = 0;
    write_error_next = 0;
    read_error_next = 0;
    write_bursts = 0;
    read_bursts = 0;
    write_beats = 0;
    empty_beats = 0;
    error_responses = 0;
    memory.delete();
    address_queue.delete();
    response_queue.delete();
    read_queue.delete();
    held_beats.delete();
    write_count = 0;
    read_count = 0;
    cycle <= 0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!aresetn) begin
      address_queue.delete();
      response_queue.delete();
      read_queue.delete();
      held_beats.delete();
      write_count = 0;
      read_count = 0;
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      bid <= 0;
      bresp <= 0;
      rid <= 0;
      rdata <= 0;
      rresp <= 0;
      rlast <= 0;
    end else begin
      automatic logic next_bvalid = bvalid;
      automatic logic next_rvalid = rvalid;
      automatic burst_t burst;

      // address and data
      if (awvalid && awready) begin
        burst.id = awid;
        burst.address = awaddr;
        burst.beats = int'(awlen) + 1;
        burst.due = 0;
        address_queue.push_back(burst);
        write_bursts++;
        last_awid = awid;
      end
      if (wvalid && wready && address_queue.size() > 0) begin
        automatic beat_t beat;
        beat.address = address_queue[0].address + 40'(32 * write_count);
        beat.data = wdata;
        beat.strobes = wstrb;
        held_beats.push_back(beat);
        write_beats++;
        if (wstrb == 0)
          empty_beats++;
        write_count++;
        if (write_count == address_queue[0].beats) begin
          burst = address_queue.pop_front();
          burst.due = cycle + latency(write_latency_min, write_latency_max);
          response_queue.push_back(burst);
          write_count = 0;
        end
      end
      if (arvalid && arready) begin
        burst.id = arid;
        burst.address = araddr;
        burst.beats = int'(arlen) + 1;
        burst.due = cycle + latency(read_latency_min, read_latency_max);
        read_queue.push_back(burst);
        read_bursts++;
      end

      // write response
      if (bvalid && bready) begin
        burst = response_queue.pop_front();
        store_burst(burst.beats);
        next_bvalid = 0;
      end
      if (!next_bvalid && !stalled() && response_queue.size() > 0 && response_queue[0].due <= cycle) begin
        next_bvalid = 1;
        bid <= response_queue[0].id;
        bresp <= write_error_next ? 2'b10 : 2'b00;
        if (write_error_next)
          error_responses++;
        write_error_next = 0;
      end
      bvalid <= next_bvalid;

      // read data, one burst at a time in request order
      if (rvalid && rready) begin
        read_count++;
        next_rvalid = 0;
        if (read_count == read_queue[0].beats) begin
          void'(read_queue.pop_front());
          read_count = 0;
        end
      end
      if (!next_rvalid && !stalled() && !read_hold && read_queue.size() > 0 && read_queue[0].due <= cycle) begin
        next_rvalid = 1;
        rid <= read_queue[0].id;
        rdata <= load(read_queue[0].address + 40'(32 * read_count));
        rlast <= (read_count + 1 == read_queue[0].beats);
        rresp <= read_error_next ? 2'b10 : 2'b00;
        if (read_error_next)
          error_responses++;
        read_error_next = 0;
      end
      rvalid <= next_rvalid;

      // ready for the next cycle
      awready <= !stalled() && address_queue.size() < QUEUE_LIMIT && ready_draw();
      wready <= !stalled() && address_queue.size() > 0 && ready_draw();
      // held reads are all taken, so that a waiting read address blocks no write
      arready <= !stalled() && (read_hold || read_queue.size() < QUEUE_LIMIT) && ready_draw();
    end
  end

endmodule
