module hpv_tb_stream (
  input  logic         clk,
  input  logic         tready,
  output logic         tvalid,
  output logic [127:0] tdata,
  output logic         tlast,
  output logic         tuser
);
  import hpv_tb_pkg::*;

  hpv_burst queue [$];
  hpv_burst current;
  int beat;
  int idle;
  int stall_index;
  int active_id;
  int accepted;
  longint cycle;

  // first accepted beat of each burst
  int start_id [$];
  longint start_cycle [$];

  initial begin
    tvalid = 0;
    tdata = '0;
    tlast = 0;
    tuser = 0;
    current = null;
    beat = 0;
    idle = 0;
    stall_index = 0;
    active_id = -1;
    accepted = 0;
    cycle = 0;
  end

  function bit busy();
    return current != null || queue.size() != 0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // transfer at this edge
    if (tvalid && tready) begin
      if (beat == 0) begin
        start_id.push_back(current.id);
        start_cycle.push_back(cycle);
      end
      beat++;
      accepted = beat;
      if (beat == current.count) begin
        current = null;
        active_id = -1;
      end
    end

    // next beat, held while it waits for tready
    if (!(tvalid && !tready)) begin
      tvalid <= 0;
      tlast <= 0;
      tuser <= 0;
      if (current == null && queue.size() != 0) begin
        current = queue.pop_front();
        beat = 0;
        accepted = 0;
        idle = current.gap;
        stall_index = 0;
        active_id = current.id;
      end
      if (current != null) begin
        if (idle == 0 && stall_index < current.stall_at.size() && current.stall_at[stall_index] == beat) begin
          idle = current.stall_len[stall_index];
          stall_index++;
        end
        if (idle > 0)
          idle--;
        else begin
          tvalid <= 1;
          tdata <= current.beat[beat];
          tlast <= (beat == current.tlast_at);
          tuser <= current.tuser && beat == 0;
        end
      end
    end
  end

endmodule
