// Video output registers

module video_out (
  input  logic            vid_clk_div,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [3:0]      lv,
  input  logic [3:0][3:0] symbol,
  output logic [3:0]      vid_lv,
  output logic [15:0]     vid_data
);

  always_ff @(posedge vid_clk_div or negedge rst_n) begin
    if (!rst_n) begin
      vid_lv   <= '0;
      vid_data <= '0;
    end else if (clear) begin
      vid_lv   <= '0;
      vid_data <= '0;
    end else begin
      vid_lv   <= lv;
      vid_data <= symbol;
    end
  end

endmodule
