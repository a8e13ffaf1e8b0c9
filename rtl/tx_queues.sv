// Descriptor queues of one port, eight classes of QUEUE_DEPTH entries
// Each queue is a ring of entries with a read and a write pointer. An entry loads only on a push into it, through its
// own clock gate, and the head is read out by a mux on the read pointer. A discarded head goes to a walker that
// follows the frame's links and frees one block per cycle through the second free port of its buffer.
module tx_queues
  import tsn_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_enable,

  // from host_ingress
  input  logic                               push_valid,
  input  logic [2:0]                         push_class,
  input  logic [DESCRIPTOR_BITS-1:0]         push_descriptor,

  // to and from tx_select
  input  logic [CLASSES-1:0]                 queue_pop,
  input  logic                               discard_request,
  input  logic [2:0]                         discard_class,
  output logic                               discard_ready,
  output logic [CLASSES-1:0]                 queue_not_empty,
  output logic [CLASSES*DESCRIPTOR_BITS-1:0] head_descriptor,
  output logic [CLASSES-1:0]                 head_changed,
  output logic [CLASSES*4-1:0]               queue_count,

  // walker, through the second free and link ports of both TX buffers
  output logic                               express_free2_request,
  output logic                               preempt_free2_request,
  output logic [4:0]                         free2_block,
  output logic [2:0]                         free2_class,
  output logic [4:0]                         link2_block,
  input  logic [4:0]                         express_link2_next,
  input  logic [4:0]                         preempt_link2_next
);

  localparam int POINTER_BITS = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;

  logic [CLASSES-1:0] pop;
  logic [CLASSES-1:0] push;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      push[c] = push_valid && push_class == 3'(c);
      pop[c] = queue_pop[c] || (discard_request && discard_class == 3'(c));
    end
  end

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  // Every entry gate hangs below one gate that opens only on a push.
  logic push_clock;

  clock_gate u_push_gate (
    .clk_in(clk),
    .enable(|push),
    .test_enable(scan_enable),
    .clk_out(push_clock)
  );

  for (genvar c = 0; c < CLASSES; c++) begin : g_queue
    logic [POINTER_BITS-1:0]    read_pointer;
    logic [POINTER_BITS-1:0]    write_pointer;
    logic [3:0]                 count;
    wire  [DESCRIPTOR_BITS-1:0] entry [QUEUE_DEPTH];

    // storage
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic                       entry_clock;
      logic [DESCRIPTOR_BITS-1:0] value;

      clock_gate u_gate (
        .clk_in(push_clock),
        .enable(push[c] && write_pointer == POINTER_BITS'(i)),
        .test_enable(scan_enable),
        .clk_out(entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= push_descriptor;
        end
      end

      assign entry[i] = value;
    end

    assign head_descriptor[DESCRIPTOR_BITS*c +: DESCRIPTOR_BITS] = entry[read_pointer];

    // pointers, count and head status
    logic [3:0] count_pushed;
    logic [3:0] count_held;

    // The next count for a push and for no push are ready before the push arrives, which only picks one.
    assign count_pushed = pop[c] ? count : count + 4'd1;
    assign count_held = pop[c] ? count - 4'd1 : count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_not_empty[c] <= 1'b0;
        head_changed[c] <= 1'b0;
      end else begin
        // The queue stays non-empty unless its last entry is popped without a push.
        queue_not_empty[c] <= push[c] || (queue_not_empty[c] && !(pop[c] && count == 4'd1));
        head_changed[c] <= pop[c] || (push[c] && count == '0);
      end
    end

    // Pointers and count change only on a push or a pop, where count_held also keeps the count.
    logic pointer_clock;

    clock_gate u_pointer_gate (
      .clk_in(clk),
      .enable(push[c] || pop[c]),
      .test_enable(scan_enable),
      .clk_out(pointer_clock)
    );

    always_ff @(posedge pointer_clock or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
      end else begin
        if (push[c]) begin
          write_pointer <= advance(write_pointer);
        end
        if (pop[c]) begin
          read_pointer <= advance(read_pointer);
        end
        count <= push[c] ? count_pushed : count_held;
      end
    end

    assign queue_count[4*c +: 4] = count;

    // A push into a full queue or a pop of an empty one means the room check or selection has failed. The checks
    // wait for a known release of the reset, so the X start of a four-state run does not fire them.
    always_comb begin
      if (rst_n === 1'b1) begin
        assert final (!(push[c] && !pop[c] && count == 4'(QUEUE_DEPTH)));
        assert final (!(pop[c] && count == '0));
        assert final (!(queue_pop[c] && discard_request && discard_class == 3'(c)));
      end
    end
  end

  // discard walker
  logic       walking;
  logic       walk_buffer;
  logic [4:0] walk_block;
  logic [5:0] walk_left;
  logic [2:0] walk_class;
  logic       walk_clock;

  clock_gate u_walk_gate (
    .clk_in(clk),
    .enable(discard_request || walking),
    .test_enable(scan_enable),
    .clk_out(walk_clock)
  );

  always_ff @(posedge walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_buffer <= 1'b0;
      walk_block <= '0;
      walk_left <= '0;
      walk_class <= '0;
    end else if (discard_request) begin
      logic [DESCRIPTOR_BITS-1:0] head;
      logic [11:0] rounded;
      head = head_descriptor[DESCRIPTOR_BITS*discard_class +: DESCRIPTOR_BITS];
      rounded = {1'b0, head[DESCRIPTOR_LENGTH_LSB +: 11]} + 12'd63;
      walking <= rounded[11:6] != '0;
      walk_buffer <= head[DESCRIPTOR_BUFFER];
      walk_block <= head[DESCRIPTOR_FIRST_BLOCK_LSB +: 5];
      walk_left <= rounded[11:6];
      walk_class <= discard_class;
    end else if (walking) begin
      walk_block <= walk_buffer ? preempt_link2_next : express_link2_next;
      walk_left <= walk_left - 6'd1;
      walking <= walk_left != 6'd1;
    end
  end

  assign express_free2_request = walking && !walk_buffer;
  assign preempt_free2_request = walking && walk_buffer;
  assign free2_block = walk_block;
  assign free2_class = walk_class;
  assign link2_block = walk_block;
  assign discard_ready = !walking;

endmodule
