module eth_readout
  import eth_pkg::*;
#(
  parameter int TIMEOUT_BITS = 16
) (
  input  logic             clock,
  input  logic             reset,

  // job control
  input  logic             job_start,
  input  logic             job_half,
  input  logic [18:0]      job_first,
  input  logic [19:0]      job_count,

  input  logic             acknowledge_start,
  input  logic             acknowledge_half,
  input  logic [31:0]      acknowledge_frame,
  output logic             acknowledge_done,
  output logic [7:0]       acknowledge_status,
  output logic [31:0]      header_frame,
  output logic [3:0]       header_flags,
  output logic [47:0]      header_boundary,

  // datagrams in fill order
  output logic             datagram_ready,
  output logic             datagram_select,
  output logic [18:0]      datagram_first,
  output logic [8:0]       datagram_bins,
  output logic [7:0]       datagram_status,
  output logic [31:0]      datagram_frame,
  output logic [3:0]       datagram_flags,
  output logic [47:0]      datagram_boundary,
  input  logic             datagram_taken,
  input  logic             datagram_sent,

  input  logic [8:0]       buffer_address,
  output logic [31:0]      buffer_data,

  // histogram side
  output logic             request_valid,
  output readout_request_t request,
  input  logic             request_ready,
  input  logic             request_aborted,
  input  logic             data_valid,
  output logic             data_ready,
  input  readout_word_t    data_word
);

  typedef enum logic [3:0] {
    CHANNEL_IDLE, CHANNEL_START, CHANNEL_ISSUE_ACKNOWLEDGE, CHANNEL_ISSUE_READ, CHANNEL_FINISH, CHANNEL_HEADER,
    CHANNEL_FRAME, CHANNEL_BOUNDARY, CHANNEL_BINS
  } channel_e;
  typedef enum logic [1:0] {EMPTY, FILLING, FULL, SENDING} buffer_e;

  channel_e    channel;
  logic [3:0]  tag;
  logic        chunk_acknowledge;
  logic        discard;
  logic [7:0]  bin_index;
  logic [8:0]  bins_left;
  logic [TIMEOUT_BITS-1:0] silence;
  logic        timed_out;
  logic        take;
  logic        take_header;
  logic        take_more;
  logic        take_bin;
  logic [7:0]  finish_status;
  logic [8:0]  finish_bins;

  logic        fetch_active;
  logic        fetch_half;
  logic [19:0] fetch_next;
  logic [19:0] fetch_left;
  logic [8:0]  fetch_bins;
  logic        fetch_more;
  logic        chunks_left;
  logic        job_pending;
  logic        job_pending_half;
  logic [18:0] job_pending_first;
  logic [19:0] job_pending_count;
  logic        counting;

  logic        acknowledge_pending;
  logic        acknowledge_pending_half;
  logic [31:0] acknowledge_pending_frame;
  logic        job_running;
  logic        job_running_half;
  logic        acknowledge_refused;

  buffer_e     buffer_state [2];
  logic        fill_select;
  logic        send_select;
  logic [18:0] first [2];
  logic [8:0]  bin_count [2];
  logic [7:0]  status [2];
  logic [31:0] frame [2];
  logic [3:0]  flags [2];
  logic [47:0] boundary [2];

  // filling and sending always use different halves, so the ports never meet on one address
  (* no_rw_check *) logic [31:0] memory [512];
  logic [31:0] buffer_read;
  logic        memory_write;
  logic [8:0]  memory_address;

  logic [31:0] word_data;

  // input register keeps the fifo's read logic out of the header match, and decodes the kind
  assign data_ready = !reset;

  // the tag survives a reset, so a chunk still in flight from before it can never match
  initial tag = '0;

  always_ff @(posedge clock) begin
    take <= data_valid && data_ready;
    take_header <= data_valid && data_ready && data_word.kind == READOUT_HEADER;
    take_more <= data_valid && data_ready && data_word.kind == READOUT_HEADER_MORE;
    take_bin <= data_valid && data_ready && data_word.kind == READOUT_BIN;
    word_data <= data_word.data;
  end

  // A job runs from its request until its last datagram, a short one included, has been
  // sent, or until a new job replaces it. A new job that waits for the old buffers to drain
  // already runs, and the old one no longer does.
  assign job_running = job_pending || (fetch_active && chunks_left)
                       || buffer_state[0] != EMPTY || buffer_state[1] != EMPTY;
  assign job_running_half = job_pending ? job_pending_half : fetch_half;
  assign acknowledge_refused = job_running && job_running_half == acknowledge_pending_half;

  assign counting = channel >= CHANNEL_HEADER || (channel == CHANNEL_IDLE && acknowledge_pending && request_valid);

  assign datagram_select = send_select;
  assign datagram_first = first[send_select];
  assign datagram_bins = bin_count[send_select];
  assign datagram_status = status[send_select];
  assign datagram_frame = frame[send_select];
  assign datagram_flags = flags[send_select];
  assign datagram_boundary = boundary[send_select];

  // datagram buffer, two halves of 256 bins
  assign memory_write = channel == CHANNEL_BINS && take_bin && !discard;
  assign memory_address = {fill_select, bin_index};

  always_ff @(posedge clock) begin
    if (memory_write)
      memory[memory_address] <= word_data;
    buffer_read <= memory[buffer_address];
    buffer_data <= buffer_read;
  end

  task automatic finish_chunk(input logic [7:0] chunk_status, input logic [8:0] chunk_bins);
    finish_status <= chunk_status;
    finish_bins <= chunk_bins;
    channel <= CHANNEL_FINISH;
  endtask

  // registered, so it lags a buffer change by one cycle in which the engine does not look
  always_ff @(posedge clock)
    datagram_ready <= !reset && buffer_state[send_select] == FULL && !datagram_taken && !job_start;

  always_ff @(posedge clock) begin
    acknowledge_done <= 1'b0;

    if (reset) begin
      channel <= CHANNEL_IDLE;
      timed_out <= 1'b0;
      request_valid <= 1'b0;
      fetch_active <= 1'b0;
      chunks_left <= 1'b0;
      acknowledge_pending <= 1'b0;
      job_pending <= 1'b0;
      buffer_state[0] <= EMPTY;
      buffer_state[1] <= EMPTY;
      fill_select <= 1'b0;
      send_select <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (request_valid && (request_ready || request_aborted))
        request_valid <= 1'b0;

      if (acknowledge_start) begin
        acknowledge_pending <= 1'b1;
        acknowledge_pending_half <= acknowledge_half;
        acknowledge_pending_frame <= acknowledge_frame;
      end

      if (take || !counting)
        silence <= '0;
      else if (!timed_out)
        silence <= silence + 1'b1;
      timed_out <= &silence && counting && !take;

      // issue a request: a pending acknowledge first, then a new job, then the next chunk. An
      // acknowledge of the half that a running job reads is answered here and never issued.
      fetch_bins <= (fetch_left > 20'd256) ? 9'd256 : fetch_left[8:0];
      fetch_more <= fetch_left != 20'd0;
      if (channel == CHANNEL_IDLE && !request_valid) begin
        if (acknowledge_pending && acknowledge_refused) begin
          acknowledge_done <= 1'b1;
          acknowledge_status <= STATUS_BUSY;
          acknowledge_pending <= 1'b0;
        end else if (acknowledge_pending) begin
          channel <= CHANNEL_ISSUE_ACKNOWLEDGE;
        end else if (job_pending && buffer_state[0] == EMPTY && buffer_state[1] == EMPTY) begin
          channel <= CHANNEL_START;
        end else if (fetch_active && fetch_more && buffer_state[fill_select] == EMPTY) begin
          channel <= CHANNEL_ISSUE_READ;
        end
      end
      // a job starts a cycle after its decision, so the loads take their enable from the channel alone
      if (channel == CHANNEL_START) begin
        job_pending <= 1'b0;
        fetch_active <= 1'b1;
        fetch_half <= job_pending_half;
        fetch_next <= {1'b0, job_pending_first};
        fetch_left <= job_pending_count;
        chunks_left <= job_pending_count != 20'd0;
        fill_select <= 1'b0;
        send_select <= 1'b0;
        channel <= CHANNEL_IDLE;
      end
      // a chunk ends with its buffer full, or dropped when the job was stopped meanwhile; the
      // buffer's description is written a cycle after the decision, from the channel alone
      if (channel == CHANNEL_FINISH) begin
        if (discard) begin
          buffer_state[fill_select] <= EMPTY;
        end else begin
          buffer_state[fill_select] <= FULL;
          status[fill_select] <= finish_status;
          bin_count[fill_select] <= finish_bins;
          frame[fill_select] <= header_frame;
          flags[fill_select] <= header_flags;
          boundary[fill_select] <= header_boundary;
          fill_select <= !fill_select;
        end
        if (finish_status != STATUS_OK)
          fetch_active <= 1'b0;
        channel <= CHANNEL_IDLE;
      end
      // both requests load every field, and the histogram side reads only those of its kind
      if (channel == CHANNEL_ISSUE_ACKNOWLEDGE || channel == CHANNEL_ISSUE_READ) begin
        request_valid <= 1'b1;
        request.acknowledge <= channel == CHANNEL_ISSUE_ACKNOWLEDGE;
        request.half <= channel == CHANNEL_ISSUE_ACKNOWLEDGE ? acknowledge_pending_half : fetch_half;
        request.tag <= tag + 1'b1;
        request.first <= fetch_next[18:0];
        request.count <= fetch_bins;
        request.frame <= acknowledge_pending_frame;
        tag <= tag + 1'b1;
        chunk_acknowledge <= channel == CHANNEL_ISSUE_ACKNOWLEDGE;
        discard <= 1'b0;
        channel <= CHANNEL_HEADER;
      end
      if (channel == CHANNEL_ISSUE_ACKNOWLEDGE)
        acknowledge_pending <= 1'b0;
      if (channel == CHANNEL_ISSUE_READ) begin
        buffer_state[fill_select] <= FILLING;
        first[fill_select] <= fetch_next[18:0];
        bin_count[fill_select] <= fetch_bins;
        fetch_next <= fetch_next + {11'd0, fetch_bins};
        fetch_left <= fetch_left - {11'd0, fetch_bins};
        chunks_left <= fetch_left > 20'd256;
      end

      // response: stale words from older requests are dropped by their tag
      case (channel)
        CHANNEL_HEADER:
          if (take_header && word_data[31:28] == tag) begin
            header_flags <= word_data[27:24];
            header_boundary[47:32] <= word_data[15:0];
            channel <= CHANNEL_FRAME;
          end
        CHANNEL_FRAME:
          if (take) begin
            header_frame <= word_data;
            if (take_more)
              channel <= CHANNEL_BOUNDARY;
            else
              channel <= CHANNEL_HEADER;
          end
        CHANNEL_BOUNDARY:
          if (take) begin
            header_boundary[31:0] <= word_data;
            if (!take_more) begin
              channel <= CHANNEL_HEADER;
            end else if (chunk_acknowledge) begin
              acknowledge_done <= 1'b1;
              acknowledge_status <= header_flags[FLAG_RELEASED] ? STATUS_OK : STATUS_NOT_READY;
              channel <= CHANNEL_IDLE;
            end else begin
              bin_index <= '0;
              bins_left <= bin_count[fill_select];
              if (header_flags[FLAG_COMPLETE])
                channel <= CHANNEL_BINS;
              else
                finish_chunk(STATUS_NOT_READY, 9'd0);
            end
          end
        CHANNEL_BINS:
          if (take) begin
            if (!take_bin)
              finish_chunk(STATUS_INCOMPLETE, 9'd0);
            else if (bins_left == 9'd1)
              finish_chunk(STATUS_OK, bin_count[fill_select]);
            bin_index <= bin_index + 1'b1;
            bins_left <= bins_left - 1'b1;
          end
        default: ;
      endcase

      // the histogram side went quiet, or never took the request before an acknowledge
      if (channel == CHANNEL_IDLE && timed_out) begin
        acknowledge_done <= 1'b1;
        acknowledge_status <= STATUS_INCOMPLETE;
        acknowledge_pending <= 1'b0;
      end
      if (channel >= CHANNEL_HEADER && timed_out) begin
        if (chunk_acknowledge) begin
          acknowledge_done <= 1'b1;
          acknowledge_status <= STATUS_INCOMPLETE;
          channel <= CHANNEL_IDLE;
        end else begin
          finish_chunk(STATUS_INCOMPLETE, 9'd0);
        end
      end

      // the header of a lost chunk or of a refusal reads zero; one clear term for all 84
      // bits keeps it in the flip-flops' reset
      if ((channel >= CHANNEL_HEADER && timed_out && !chunk_acknowledge)
          || (channel == CHANNEL_IDLE && !request_valid && acknowledge_pending && acknowledge_refused)) begin
        header_frame <= '0;
        header_flags <= '0;
        header_boundary <= '0;
      end

      // a new job stops the running one at once and starts when its chunk in flight has landed
      if (job_start) begin
        fetch_active <= 1'b0;
        discard <= 1'b1;
        for (int i = 0; i < 2; i++)
          if (buffer_state[i] == FULL)
            buffer_state[i] <= EMPTY;
        job_pending <= 1'b1;
        job_pending_half <= job_half;
        job_pending_first <= job_first;
        job_pending_count <= job_count;
      end
      if (datagram_taken)
        buffer_state[send_select] <= SENDING;
      if (datagram_sent) begin
        buffer_state[send_select] <= EMPTY;
        send_select <= !send_select;
      end
    end
  end

endmodule
