module hpv_band_ctrl #(
  parameter ROWS_IN_FLIGHT = 4,
  parameter COPIES         = 10
) (
  input               clk,
  input               rst_n,
  input  [2:0]        ref_count,
  input               ref_head_last,
  input               ref_head_user,
  input               ref_next_last,
  input               ref_next_user,
  input  [4:0]        cam_count,
  input               cam_head_last,
  input               cam_head_user,
  input               cam_next_last,
  input               cam_next_user,
  input  [3:0]        rec_count,
  input               commit_pend,
  output reg          ref_pop,
  output reg          cam_pop,
  output reg [COPIES-1:0] advance,
  output reg [4:0]    ref_tag,
  output reg [5:0]    cam_tag,
  output reg          frame_err,
  output              page_active
);

  // advances after a band's last beat until its band record has left the compare
  localparam DRAIN = 6'd32;
  // record slots that two advances already decided can still fill
  localparam REC_LIMIT = 4'd4;

  reg        running;
  reg        mid;
  reg        at_end;
  reg [10:0] col;
  reg [1:0]  phase;
  reg [5:0]  drain;
  reg        abandon_pend;
  reg        ref_drop;
  reg        cam_drop;
  reg        load_sent;
  reg        advance_local;

  // beat that the next advance would take from each stream
  wire ref_avail = ref_count > {2'b00, ref_pop};
  wire cam_avail = cam_count > {4'd0, cam_pop};
  wire ref_last  = ref_pop ? ref_next_last : ref_head_last;
  wire ref_user  = ref_pop ? ref_next_user : ref_head_user;
  wire cam_last  = cam_pop ? cam_next_last : cam_head_last;
  wire cam_user  = cam_pop ? cam_next_user : cam_head_user;
  wire both      = ref_avail & cam_avail;

  wire rate_ok = (ROWS_IN_FLIGHT == 4) | !advance_local;
  wire can_go  = (rec_count <= REC_LIMIT) & rate_ok;

  // framing checks
  wire end_col   = at_end;
  wire ref_bad   = ref_avail & (ref_last != end_col);
  wire cam_bad   = cam_avail & (cam_last != end_col);
  wire user_bad  = !mid & both & (ref_user != cam_user);
  wire frame_bad = running & (ref_bad | cam_bad | user_bad);

  // advance decision for the cycle after next
  wire take   = running & !frame_bad & both & can_go & (mid | (phase == 2'd0));
  wire marker = !running & abandon_pend & can_go & (phase == 2'd2);
  wire filler = !take & !marker & can_go & !(running & mid) &
                (abandon_pend | (drain != 6'd0) | (phase != 2'd0));
  wire go     = take | marker | filler;

  // page synchronisation; the beat that failed the check goes even with tuser
  wire ref_discard = !running & ref_avail & (!ref_user | ref_drop);
  wire cam_discard = !running & cam_avail & (!cam_user | cam_drop);
  wire page_found  = !running & !abandon_pend & !ref_drop & !cam_drop & both & ref_user & cam_user;

  // beat tag
  wire       tag_bstart = take & !mid;
  wire       tag_pstart = tag_bstart & ref_user;
  wire       tag_load   = tag_bstart & commit_pend & !load_sent;
  wire       tag_last   = take & end_col;
  wire [4:0] tag_next   = {take, tag_bstart, tag_pstart, tag_load, tag_last};

  // gated units are clocked while the core reset is asserted, so that
  // their reset takes effect even when it never sees an edge
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ref_pop       <= 1'b0;
      cam_pop       <= 1'b0;
      advance       <= {COPIES{1'b1}};
      advance_local <= 1'b0;
      ref_tag       <= 5'd0;
      cam_tag       <= 6'd0;
    end else begin
      ref_pop       <= take | ref_discard;
      cam_pop       <= take | cam_discard;
      advance       <= {COPIES{go}};
      advance_local <= go;
      ref_tag       <= tag_next;
      cam_tag       <= {marker, tag_next};
    end

  // band and page state
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running      <= 1'b0;
      mid          <= 1'b0;
      at_end       <= 1'b0;
      col          <= 11'd0;
      phase        <= 2'd0;
      drain        <= 6'd0;
      abandon_pend <= 1'b0;
      ref_drop     <= 1'b0;
      cam_drop     <= 1'b0;
      load_sent    <= 1'b0;
      frame_err    <= 1'b0;
    end else begin
      frame_err <= frame_bad;
      phase     <= phase + {1'b0, go};

      if (frame_bad) begin
        running      <= 1'b0;
        mid          <= 1'b0;
        at_end       <= 1'b0;
        col          <= 11'd0;
        abandon_pend <= 1'b1;
      end else if (page_found) begin
        running <= 1'b1;
        mid     <= 1'b0;
        at_end  <= 1'b0;
        col     <= 11'd0;
      end else if (take) begin
        mid    <= !end_col;
        at_end <= (col == 11'd2046);
        col    <= end_col ? 11'd0 : col + 11'd1;
      end

      if (take | marker)
        drain <= DRAIN;
      else if (filler & (drain != 6'd0))
        drain <= drain - 6'd1;

      if (marker)
        abandon_pend <= 1'b0;

      if (frame_bad)
        ref_drop <= 1'b1;
      else if (ref_discard)
        ref_drop <= 1'b0;
      if (frame_bad)
        cam_drop <= 1'b1;
      else if (cam_discard)
        cam_drop <= 1'b0;

      if (!commit_pend)
        load_sent <= 1'b0;
      else if (tag_load)
        load_sent <= 1'b1;
    end

  assign page_active = running;

endmodule
