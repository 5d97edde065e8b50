module demod (clk_fec,
    m_axis_tready,
    in_i,
    m_axis_tvalid);
 input clk_fec;
 input m_axis_tready;
 input [1:0] in_i;
 output m_axis_tvalid;

 sg13g2_buf_1 output_buffer (.A(m_axis_tready),
    .X(m_axis_tvalid));
endmodule
