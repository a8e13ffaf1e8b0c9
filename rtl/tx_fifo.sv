// Transmit byte FIFO from clk_core to clk_tx, with the SFD event crossing back
// Each side holds its pointers at zero while the other side's domain is not ready, so both restart empty.
// The core side keeps taking bytes while the line side is in reset and drops them up to the end of the mPacket in
// progress, so no tail of a cut mPacket ever reaches the line. The SFD event returns as a toggle, and the class,
// sequence and timestamp request of the SFD byte stay in core registers, since the next SFD is at least 72 bytes
// behind it in the stream and the FIFO holds only DEPTH bytes.
module tx_fifo #(
  parameter int DEPTH_BITS = 4
) (
  // core side
  input  logic                clk_write,
  input  logic                rst_write_n,
  input  logic                scan_enable,
  input  logic                write_domain_ready,
  input  logic                write_valid,
  output logic                write_ready,
  input  logic [7:0]          write_data,
  input  logic                write_last,
  input  logic                write_sfd,
  input  logic [2:0]          write_class,
  input  logic [7:0]          write_sequence,
  input  logic                write_timestamp_request,
  output logic [DEPTH_BITS:0] write_level,
  output logic                write_line_down,
  output logic                write_end_pending,
  output logic                write_end_followed,
  output logic                write_end_popped,
  output logic                write_line_sending,
  output logic                tx_sfd_event,
  output logic [2:0]          tx_sfd_class,
  output logic [7:0]          tx_sfd_sequence,
  output logic                tx_sfd_timestamp_request,

  // line side
  input  logic                clk_read,
  input  logic                rst_read_n,
  input  logic                read_domain_ready,
  output logic                read_valid,
  input  logic                read_enable,
  output logic [7:0]          read_data,
  output logic                read_last,
  output logic                read_sfd,
  output logic [DEPTH_BITS:0] read_level,
  output logic                read_flush,
  input  logic                read_sfd_sent
);

  localparam int DEPTH = 1 << DEPTH_BITS;
  localparam int POINTER_BITS = DEPTH_BITS + 1;
  localparam int ENTRY_BITS = 10;

  logic [ENTRY_BITS-1:0] entries [DEPTH];

  // write side: partner reset
  logic line_ready;
  logic line_in_reset;

  synchronizer u_line_ready_sync (
    .clk(clk_write),
    .rst_n(rst_write_n),
    .data_in(read_domain_ready),
    .data_out(line_ready)
  );

  assign line_in_reset = !line_ready;

  assign write_line_down = line_in_reset;

  // write side: read pointer copy
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_gray_write;
  logic [POINTER_BITS-1:0] read_binary_write;
  logic [POINTER_BITS-1:0] read_binary_held;

  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_read_pointer_sync
    synchronizer u_sync (
      .clk(clk_write),
      .rst_n(rst_write_n),
      .data_in(read_gray[b]),
      .data_out(read_gray_seen[b])
    );
  end

  assign read_gray_write = line_in_reset ? '0 : read_gray_seen;

  always_comb begin
    read_binary_write[POINTER_BITS-1] = read_gray_write[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      read_binary_write[i] = read_binary_write[i+1] ^ read_gray_write[i];
    end
  end

  // write side: pointer and discard
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_used;
  logic                    full;
  logic                    packet_open;
  logic                    discard_tail;
  logic                    discard;
  logic                    accept;
  logic                    store;
  logic [POINTER_BITS-1:0] write_pointer_next;

  // The converted read pointer is registered to keep the Gray decode off the write enable path.
  assign write_used = write_pointer - read_binary_held;
  assign full = write_used[DEPTH_BITS];
  assign discard = line_in_reset | (discard_tail & packet_open);
  assign write_ready = !full | discard;
  assign accept = write_valid & write_ready;
  assign store = accept & !discard;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      packet_open <= 1'b0;
      discard_tail <= 1'b0;
      read_binary_held <= '0;
    end else begin
      read_binary_held <= read_binary_write;
      if (line_in_reset) begin
        write_pointer <= '0;
        write_gray <= '0;
      end else if (store) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end

      if (accept) begin
        packet_open <= !write_last;
      end

      // A packet cut by a line reset is dropped up to its last byte.
      if (line_in_reset) begin
        discard_tail <= 1'b1;
      end else if (!packet_open || (accept && write_last)) begin
        discard_tail <= 1'b0;
      end
    end
  end

  assign write_level = write_used;

  // End of the mPacket in the FIFO. An mPacket is at least 72 bytes, so the FIFO never holds two ends.
  logic [POINTER_BITS-1:0] end_pointer;
  logic [POINTER_BITS-1:0] read_binary_last;

  assign write_end_popped = write_end_pending & (read_binary_held == end_pointer);
  assign write_end_followed = write_end_pending & (write_pointer != end_pointer);

  logic end_load;
  logic end_clock;

  assign end_load = !line_in_reset && store && write_last;

  clock_gate u_end_gate (
    .clk_in(clk_write),
    .enable(end_load),
    .test_enable(scan_enable),
    .clk_out(end_clock)
  );

  always_ff @(posedge end_clock or negedge rst_write_n) begin
    if (!rst_write_n) begin
      end_pointer <= '0;
    end else begin
      end_pointer <= write_pointer_next;
    end
  end

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_end_pending <= 1'b0;
      read_binary_last <= '0;
      write_line_sending <= 1'b0;
    end else begin
      read_binary_last <= read_binary_held;
      if (line_in_reset) begin
        write_end_pending <= 1'b0;
      end else if (store && write_last) begin
        write_end_pending <= 1'b1;
      end else if (write_end_popped) begin
        write_end_pending <= 1'b0;
      end

      // on the line from the first byte taken after an end until the next end is taken
      if (line_in_reset || write_end_popped) begin
        write_line_sending <= 1'b0;
      end else if (read_binary_held != read_binary_last) begin
        write_line_sending <= 1'b1;
      end
    end
  end

  // storage, one clock gate per entry
  // The gate enables carry write_ready (the full check), the latest input of this unit at synthesis.
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clock;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry_gate
    assign entry_load[i] = store && (write_pointer[DEPTH_BITS-1:0] == DEPTH_BITS'(i));

    clock_gate u_entry_gate (
      .clk_in(clk_write),
      .enable(entry_load[i]),
      .test_enable(scan_enable),
      .clk_out(entry_clock[i])
    );

    always_ff @(posedge entry_clock[i] or negedge rst_write_n) begin
      if (!rst_write_n) begin
        entries[i] <= '0;
      end else begin
        entries[i] <= {write_sfd, write_last, write_data};
      end
    end
  end

  // SFD fields of the byte in flight
  logic sfd_load;
  logic sfd_clock;

  assign sfd_load = store && write_sfd;

  clock_gate u_sfd_gate (
    .clk_in(clk_write),
    .enable(sfd_load),
    .test_enable(scan_enable),
    .clk_out(sfd_clock)
  );

  always_ff @(posedge sfd_clock or negedge rst_write_n) begin
    if (!rst_write_n) begin
      tx_sfd_class <= '0;
      tx_sfd_sequence <= '0;
      tx_sfd_timestamp_request <= 1'b0;
    end else begin
      tx_sfd_class <= write_class;
      tx_sfd_sequence <= write_sequence;
      tx_sfd_timestamp_request <= write_timestamp_request;
    end
  end

  // SFD event back in the core
  logic sfd_toggle;
  logic sfd_toggle_seen;
  logic sfd_toggle_last;

  synchronizer u_sfd_sync (
    .clk(clk_write),
    .rst_n(rst_write_n),
    .data_in(sfd_toggle),
    .data_out(sfd_toggle_seen)
  );

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      sfd_toggle_last <= 1'b0;
      tx_sfd_event <= 1'b0;
    end else begin
      sfd_toggle_last <= sfd_toggle_seen;
      tx_sfd_event <= (sfd_toggle_seen ^ sfd_toggle_last) & !line_in_reset;
    end
  end

  // read side: partner reset
  logic core_ready;
  logic core_in_reset;

  synchronizer u_core_ready_sync (
    .clk(clk_read),
    .rst_n(rst_read_n),
    .data_in(write_domain_ready),
    .data_out(core_ready)
  );

  assign core_in_reset = !core_ready;

  assign read_flush = core_in_reset;

  // read side: write pointer copy
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] write_gray_read;
  logic [POINTER_BITS-1:0] write_binary_read;

  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_write_pointer_sync
    synchronizer u_sync (
      .clk(clk_read),
      .rst_n(rst_read_n),
      .data_in(write_gray[b]),
      .data_out(write_gray_seen[b])
    );
  end

  assign write_gray_read = core_in_reset ? '0 : write_gray_seen;

  always_comb begin
    write_binary_read[POINTER_BITS-1] = write_gray_read[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      write_binary_read[i] = write_binary_read[i+1] ^ write_gray_read[i];
    end
  end

  // read side: pointer
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic                    pop;

  assign read_valid = (write_gray_read != read_gray) & !core_in_reset;
  assign pop = read_enable & read_valid;
  assign read_pointer_next = read_pointer + 1'b1;
  assign {read_sfd, read_last, read_data} = entries[read_pointer[DEPTH_BITS-1:0]];

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_level <= '0;
      sfd_toggle <= 1'b0;
    end else begin
      if (core_in_reset) begin
        read_pointer <= '0;
        read_gray <= '0;
      end else if (pop) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end

      read_level <= core_in_reset ? '0 : (write_binary_read - read_pointer - POINTER_BITS'(pop));

      if (core_in_reset) begin
        sfd_toggle <= 1'b0;
      end else if (read_sfd_sent) begin
        sfd_toggle <= !sfd_toggle;
      end
    end
  end

endmodule
