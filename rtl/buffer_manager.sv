// Block allocator of one 512x32 frame buffer
// We keep a free bitmap of the 32 blocks, a link table that chains the blocks of a frame and the blocks in use per
// class. The grant of an allocation is decoded from the registered bitmap, so a block freed in a cycle can only be
// handed out from the next cycle on and the two-port macro never sees a read and a write of one address at once.
// Two free ports serve the normal drain and a walker, and two link read ports serve the reader and the walker. A bulk
// release returns a whole set of blocks at once, for a frame dropped by its writer.
module buffer_manager
  import tsn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_enable,

  // allocation
  input  logic                 alloc_request,
  input  logic [2:0]           alloc_class,
  output logic                 alloc_grant,
  output logic [4:0]           alloc_block,
  output logic [5:0]           free_blocks,
  output logic [CLASSES*6-1:0] class_blocks,

  // link table
  input  logic                 link_write,
  input  logic [4:0]           link_from,
  input  logic [4:0]           link_to,
  input  logic [4:0]           link_block,
  output logic [4:0]           link_next,
  input  logic [4:0]           link2_block,
  output logic [4:0]           link2_next,

  // release
  input  logic                 free_request,
  input  logic [4:0]           free_block,
  input  logic [2:0]           free_class,
  input  logic                 free2_request,
  input  logic [4:0]           free2_block,
  input  logic [2:0]           free2_class,
  input  logic                 release_request,
  input  logic [BLOCKS-1:0]    release_mask,
  input  logic [5:0]           release_count,
  input  logic [2:0]           release_class
);

  logic [BLOCKS-1:0] free_map;

  // lowest free block
  logic [4:0] lowest_free;

  always_comb begin
    lowest_free = '0;
    for (int i = BLOCKS - 1; i >= 0; i--) begin
      if (free_map[i]) begin
        lowest_free = 5'(i);
      end
    end
  end

  assign alloc_grant = alloc_request & (|free_map);
  assign alloc_block = lowest_free;

  // Bitmap. Its gate opens on any grant, free or release, and each bit keeps its own select below.
  logic map_clock;

  clock_gate u_map_gate (
    .clk_in(clk),
    .enable(alloc_grant || free_request || free2_request || release_request),
    .test_enable(scan_enable),
    .clk_out(map_clock)
  );

  always_ff @(posedge map_clock or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int i = 0; i < BLOCKS; i++) begin
        if (alloc_grant && lowest_free == 5'(i)) begin
          free_map[i] <= 1'b0;
        end else if ((free_request && free_block == 5'(i)) || (free2_request && free2_block == 5'(i))
                     || (release_request && release_mask[i])) begin
          free_map[i] <= 1'b1;
        end
      end
    end
  end

  // free count
  logic [5:0] free_count;
  logic [5:0] released;

  always_comb begin
    released = {5'b0, free_request} + {5'b0, free2_request};
    if (release_request) begin
      released = released + release_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 6'(BLOCKS);
    end else begin
      free_count <= free_count + released - 6'(alloc_grant);
    end
  end

  assign free_blocks = free_count;

  // Blocks in use per class. A bulk release takes its count from one class, so one subtractor serves it.
  logic [5:0] class_count [CLASSES];
  logic [5:0] released_left;

  assign released_left = class_count[release_class] - release_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CLASSES; c++) begin
        class_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        logic [5:0] base;
        base = (release_request && release_class == 3'(c)) ? released_left : class_count[c];
        class_count[c] <= base
                          + 6'(alloc_grant && alloc_class == 3'(c))
                          - 6'(free_request && free_class == 3'(c))
                          - 6'(free2_request && free2_class == 3'(c));
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      class_blocks[6*c +: 6] = class_count[c];
    end
  end

  // link table, one gated entry per block, all below one gate that opens only on a link write
  wire [4:0] link_table [BLOCKS];
  logic      link_clock;

  clock_gate u_link_gate (
    .clk_in(clk),
    .enable(link_write),
    .test_enable(scan_enable),
    .clk_out(link_clock)
  );

  for (genvar i = 0; i < BLOCKS; i++) begin : g_link
    logic       entry_clock;
    logic [4:0] value;

    clock_gate u_gate (
      .clk_in(link_clock),
      .enable(link_write && link_from == 5'(i)),
      .test_enable(scan_enable),
      .clk_out(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= link_to;
      end
    end

    assign link_table[i] = value;
  end

  assign link_next = link_table[link_block];
  assign link2_next = link_table[link2_block];

  // Two ports naming one block or a free of a block that is already free would corrupt the counts. The checks are
  // deferred and wait for a known release of the reset, so the X start of a four-state run does not fire them.
  always_comb begin
    if (rst_n === 1'b1) begin
      assert final (!(free_request && free2_request && free_block == free2_block));
      assert final (!(free_request && free_map[free_block]));
      assert final (!(free2_request && free_map[free2_block]));
      assert final (!(release_request && (release_mask & free_map) != '0));
      assert final (!(release_request && free_request && release_mask[free_block]));
      assert final (!(release_request && free2_request && release_mask[free2_block]));
    end
  end

endmodule
