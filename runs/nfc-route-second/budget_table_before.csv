port,direction,clock,mode,instance,budget_max_ns,flat_max_ns,setup_margin_ns,setup_bit,setup_corner,budget_min_ns,flat_min_ns,hold_margin_ns,hold_bit,hold_corner
cmd_credit_die,output,clk,func,u_chan0,4.25,0.991,3.259,cmd_credit_die[0],slow,0.00,0.127,0.127,cmd_credit_die[1],fast
cmd_credit_die,output,clk,func,u_chan1,4.25,0.556,3.694,cmd_credit_die[0],slow,0.00,-0.048,-0.048,cmd_credit_die[0],fast
cmd_credit_die,output,clk,func,u_chan2,4.25,1.130,3.120,cmd_credit_die[1],slow,0.00,0.166,0.166,cmd_credit_die[0],fast
cmd_credit_die,output,clk,func,u_chan3,4.25,0.447,3.803,cmd_credit_die[1],slow,0.00,-0.033,-0.033,cmd_credit_die[1],fast
cmd_credit_valid,output,clk,func,u_chan0,4.25,1.012,3.238,cmd_credit_valid,slow,0.00,0.134,0.134,cmd_credit_valid,fast
cmd_credit_valid,output,clk,func,u_chan1,4.25,0.267,3.983,cmd_credit_valid,slow,0.00,-0.217,-0.217,cmd_credit_valid,slow
cmd_credit_valid,output,clk,func,u_chan2,4.25,1.033,3.217,cmd_credit_valid,slow,0.00,0.145,0.145,cmd_credit_valid,fast
cmd_credit_valid,output,clk,func,u_chan3,4.25,0.449,3.801,cmd_credit_valid,slow,0.00,-0.033,-0.033,cmd_credit_valid,fast
cmd_data,input,clk,func,u_chan0,4.25,0.962,3.288,cmd_data[63],slow,0.00,0.148,0.148,cmd_data[38],fast
cmd_data,input,clk,func,u_chan1,4.25,0.814,3.436,cmd_data[51],slow,0.00,0.148,0.148,cmd_data[36],fast
cmd_data,input,clk,func,u_chan2,4.25,0.717,3.533,cmd_data[3],slow,0.00,0.113,0.113,cmd_data[0],fast
cmd_data,input,clk,func,u_chan3,4.25,1.561,2.689,cmd_data[54],slow,0.00,0.214,0.214,cmd_data[22],fast
cmd_valid,input,clk,func,u_chan0,4.25,0.877,3.373,cmd_valid,slow,0.00,0.226,0.226,cmd_valid,fast
cmd_valid,input,clk,func,u_chan1,4.25,0.877,3.373,cmd_valid,slow,0.00,0.207,0.207,cmd_valid,fast
cmd_valid,input,clk,func,u_chan2,4.25,0.827,3.423,cmd_valid,slow,0.00,0.193,0.193,cmd_valid,fast
cmd_valid,input,clk,func,u_chan3,4.25,0.795,3.455,cmd_valid,slow,0.00,0.145,0.145,cmd_valid,fast
cpl_credit,input,clk,func,u_chan0,4.25,1.002,3.248,cpl_credit,slow,0.00,0.241,0.241,cpl_credit,fast
cpl_credit,input,clk,func,u_chan1,4.25,1.097,3.153,cpl_credit,slow,0.00,0.309,0.309,cpl_credit,fast
cpl_credit,input,clk,func,u_chan2,4.25,1.380,2.870,cpl_credit,slow,0.00,0.375,0.375,cpl_credit,fast
cpl_credit,input,clk,func,u_chan3,4.25,1.030,3.220,cpl_credit,slow,0.00,0.197,0.197,cpl_credit,fast
cpl_data,output,clk,func,u_chan0,4.25,1.196,3.054,cpl_data[0],slow,0.00,0.185,0.185,cpl_data[18],fast
cpl_data,output,clk,func,u_chan1,4.25,0.068,4.182,cpl_data[31],slow,0.00,-0.034,-0.034,cpl_data[21],fast
cpl_data,output,clk,func,u_chan2,4.25,0.692,3.558,cpl_data[20],slow,0.00,-0.038,-0.038,cpl_data[30],fast
cpl_data,output,clk,func,u_chan3,4.25,0.659,3.591,cpl_data[24],slow,0.00,-0.156,-0.156,cpl_data[23],slow
cpl_valid,output,clk,func,u_chan0,4.25,1.446,2.804,cpl_valid,slow,0.00,0.115,0.115,cpl_valid,fast
cpl_valid,output,clk,func,u_chan1,4.25,0.909,3.341,cpl_valid,slow,0.00,0.058,0.058,cpl_valid,fast
cpl_valid,output,clk,func,u_chan2,4.25,1.555,2.695,cpl_valid,slow,0.00,0.211,0.211,cpl_valid,fast
cpl_valid,output,clk,func,u_chan3,4.25,0.437,3.813,cpl_valid,slow,0.00,-0.039,-0.039,cpl_valid,slow
phy_ale,output,clk,func,u_chan0,4.00,3.763,0.237,phy_ale,slow,0.00,0.079,0.079,phy_ale,fast
phy_ale,output,clk,func,u_chan1,4.00,3.843,0.157,phy_ale,slow,0.00,0.126,0.126,phy_ale,fast
phy_ale,output,clk,func,u_chan2,4.00,3.912,0.088,phy_ale,slow,0.00,0.172,0.172,phy_ale,fast
phy_ale,output,clk,func,u_chan3,4.00,3.923,0.077,phy_ale,slow,0.00,0.179,0.179,phy_ale,fast
phy_ce_n,output,clk,func,u_chan0,4.00,3.765,0.235,phy_ce_n[1],slow,0.00,0.079,0.079,phy_ce_n[3],fast
phy_ce_n,output,clk,func,u_chan1,4.00,3.845,0.155,phy_ce_n[1],slow,0.00,0.126,0.126,phy_ce_n[3],fast
phy_ce_n,output,clk,func,u_chan2,4.00,3.914,0.086,phy_ce_n[1],slow,0.00,0.172,0.172,phy_ce_n[3],fast
phy_ce_n,output,clk,func,u_chan3,4.00,3.925,0.075,phy_ce_n[1],slow,0.00,0.179,0.179,phy_ce_n[3],fast
phy_cle,output,clk,func,u_chan0,4.00,3.772,0.228,phy_cle,slow,0.00,0.080,0.080,phy_cle,fast
phy_cle,output,clk,func,u_chan1,4.00,3.852,0.148,phy_cle,slow,0.00,0.127,0.127,phy_cle,fast
phy_cle,output,clk,func,u_chan2,4.00,3.921,0.079,phy_cle,slow,0.00,0.173,0.173,phy_cle,fast
phy_cle,output,clk,func,u_chan3,4.00,3.932,0.068,phy_cle,slow,0.00,0.180,0.180,phy_cle,fast
phy_ddr,output,clk,func,u_chan0,4.00,3.761,0.239,phy_ddr,slow,0.00,0.079,0.079,phy_ddr,fast
phy_ddr,output,clk,func,u_chan1,4.00,3.841,0.159,phy_ddr,slow,0.00,0.126,0.126,phy_ddr,fast
phy_ddr,output,clk,func,u_chan2,4.00,3.910,0.090,phy_ddr,slow,0.00,0.172,0.172,phy_ddr,fast
phy_ddr,output,clk,func,u_chan3,4.00,3.921,0.079,phy_ddr,slow,0.00,0.179,0.179,phy_ddr,fast
phy_din,input,clk,func,u_chan0,4.00,4.285,-0.285,phy_din[7],slow,0.00,0.071,0.071,phy_din[6],fast
phy_din,input,clk,func,u_chan1,4.00,4.206,-0.206,phy_din[7],slow,0.00,0.024,0.024,phy_din[6],fast
phy_din,input,clk,func,u_chan2,4.00,4.137,-0.137,phy_din[7],slow,0.00,-0.042,-0.042,phy_din[6],slow
phy_din,input,clk,func,u_chan3,4.00,4.125,-0.125,phy_din[7],slow,0.00,-0.053,-0.053,phy_din[6],slow
phy_din_valid,input,clk,func,u_chan0,4.00,4.281,-0.281,phy_din_valid,slow,0.00,0.071,0.071,phy_din_valid,fast
phy_din_valid,input,clk,func,u_chan1,4.00,4.201,-0.201,phy_din_valid,slow,0.00,0.024,0.024,phy_din_valid,fast
phy_din_valid,input,clk,func,u_chan2,4.00,4.132,-0.132,phy_din_valid,slow,0.00,-0.042,-0.042,phy_din_valid,slow
phy_din_valid,input,clk,func,u_chan3,4.00,4.121,-0.121,phy_din_valid,slow,0.00,-0.053,-0.053,phy_din_valid,slow
phy_dout,output,clk,func,u_chan0,4.00,3.766,0.234,phy_dout[2],slow,0.00,0.079,0.079,phy_dout[7],fast
phy_dout,output,clk,func,u_chan1,4.00,3.847,0.153,phy_dout[0],slow,0.00,0.126,0.126,phy_dout[7],fast
phy_dout,output,clk,func,u_chan2,4.00,3.915,0.085,phy_dout[0],slow,0.00,0.172,0.172,phy_dout[7],fast
phy_dout,output,clk,func,u_chan3,4.00,3.926,0.074,phy_dout[0],slow,0.00,0.179,0.179,phy_dout[7],fast
phy_dout_valid,output,clk,func,u_chan0,4.00,3.762,0.238,phy_dout_valid,slow,0.00,0.079,0.079,phy_dout_valid,fast
phy_dout_valid,output,clk,func,u_chan1,4.00,3.841,0.159,phy_dout_valid,slow,0.00,0.126,0.126,phy_dout_valid,fast
phy_dout_valid,output,clk,func,u_chan2,4.00,3.911,0.089,phy_dout_valid,slow,0.00,0.172,0.172,phy_dout_valid,fast
phy_dout_valid,output,clk,func,u_chan3,4.00,3.922,0.078,phy_dout_valid,slow,0.00,0.179,0.179,phy_dout_valid,fast
phy_rb_n,input,clk,func,u_chan0,4.00,4.283,-0.283,phy_rb_n[2],slow,0.00,0.071,0.071,phy_rb_n[3],fast
phy_rb_n,input,clk,func,u_chan1,4.00,4.204,-0.204,phy_rb_n[0],slow,0.00,0.024,0.024,phy_rb_n[3],fast
phy_rb_n,input,clk,func,u_chan2,4.00,4.135,-0.135,phy_rb_n[0],slow,0.00,-0.042,-0.042,phy_rb_n[1],slow
phy_rb_n,input,clk,func,u_chan3,4.00,4.123,-0.123,phy_rb_n[0],slow,0.00,-0.052,-0.052,phy_rb_n[3],slow
phy_rd_req,output,clk,func,u_chan0,4.00,3.763,0.237,phy_rd_req,slow,0.00,0.079,0.079,phy_rd_req,fast
phy_rd_req,output,clk,func,u_chan1,4.00,3.843,0.157,phy_rd_req,slow,0.00,0.126,0.126,phy_rd_req,fast
phy_rd_req,output,clk,func,u_chan2,4.00,3.912,0.088,phy_rd_req,slow,0.00,0.172,0.172,phy_rd_req,fast
phy_rd_req,output,clk,func,u_chan3,4.00,3.923,0.077,phy_rd_req,slow,0.00,0.179,0.179,phy_rd_req,fast
phy_wr_n,output,clk,func,u_chan0,4.00,3.765,0.235,phy_wr_n,slow,0.00,0.079,0.079,phy_wr_n,fast
phy_wr_n,output,clk,func,u_chan1,4.00,3.845,0.155,phy_wr_n,slow,0.00,0.126,0.126,phy_wr_n,fast
phy_wr_n,output,clk,func,u_chan2,4.00,3.914,0.086,phy_wr_n,slow,0.00,0.172,0.172,phy_wr_n,fast
phy_wr_n,output,clk,func,u_chan3,4.00,3.925,0.075,phy_wr_n,slow,0.00,0.179,0.179,phy_wr_n,fast
rd_credit,input,clk,func,u_chan0,4.25,0.814,3.436,rd_credit,slow,0.00,0.218,0.218,rd_credit,fast
rd_credit,input,clk,func,u_chan1,4.25,0.818,3.432,rd_credit,slow,0.00,0.191,0.191,rd_credit,fast
rd_credit,input,clk,func,u_chan2,4.25,0.996,3.254,rd_credit,slow,0.00,0.284,0.284,rd_credit,fast
rd_credit,input,clk,func,u_chan3,4.25,1.839,2.411,rd_credit,slow,0.00,0.571,0.571,rd_credit,fast
rd_data,output,clk,func,u_chan0,4.25,1.553,2.697,rd_data[8],slow,0.00,0.052,0.052,rd_data[62],fast
rd_data,output,clk,func,u_chan1,4.25,0.212,4.038,rd_data[39],slow,0.00,-0.052,-0.052,rd_data[61],fast
rd_data,output,clk,func,u_chan2,4.25,0.059,4.191,rd_data[63],slow,0.00,-0.042,-0.042,rd_data[32],fast
rd_data,output,clk,func,u_chan3,4.25,1.246,3.004,rd_data[51],slow,0.00,-0.126,-0.126,rd_data[59],fast
rd_header,output,clk,func,u_chan0,4.25,1.079,3.171,rd_header,slow,0.00,0.267,0.267,rd_header,fast
rd_header,output,clk,func,u_chan1,4.25,0.204,4.046,rd_header,slow,0.00,-0.047,-0.047,rd_header,fast
rd_header,output,clk,func,u_chan2,4.25,0.049,4.201,rd_header,slow,0.00,-0.037,-0.037,rd_header,fast
rd_header,output,clk,func,u_chan3,4.25,0.438,3.812,rd_header,slow,0.00,-0.125,-0.125,rd_header,fast
rd_last,output,clk,func,u_chan0,4.25,,,,,0.00,,,,
rd_last,output,clk,func,u_chan1,4.25,,,,,0.00,,,,
rd_last,output,clk,func,u_chan2,4.25,,,,,0.00,,,,
rd_last,output,clk,func,u_chan3,4.25,,,,,0.00,,,,
rd_valid,output,clk,func,u_chan0,4.25,1.770,2.480,rd_valid,slow,0.00,0.118,0.118,rd_valid,fast
rd_valid,output,clk,func,u_chan1,4.25,0.658,3.592,rd_valid,slow,0.00,-0.085,-0.085,rd_valid,slow
rd_valid,output,clk,func,u_chan2,4.25,0.940,3.310,rd_valid,slow,0.00,0.069,0.069,rd_valid,fast
rd_valid,output,clk,func,u_chan3,4.25,1.068,3.182,rd_valid,slow,0.00,0.040,0.040,rd_valid,fast
ring_in_data,input,ring_clk,func,u_chan0,16.00,1.266,14.734,ring_in_data[0],slow,0.00,0.138,0.138,ring_in_data[4],fast
ring_in_data,input,ring_clk,func,u_chan1,16.00,2.345,13.655,ring_in_data[7],slow,0.00,0.589,0.589,ring_in_data[0],fast
ring_in_data,input,ring_clk,func,u_chan2,16.00,2.157,13.843,ring_in_data[7],slow,0.00,0.479,0.479,ring_in_data[3],fast
ring_in_data,input,ring_clk,func,u_chan3,16.00,2.001,13.999,ring_in_data[2],slow,0.00,0.444,0.444,ring_in_data[6],fast
ring_in_valid,input,ring_clk,func,u_chan0,16.00,0.618,15.382,ring_in_valid,slow,0.00,0.156,0.156,ring_in_valid,fast
ring_in_valid,input,ring_clk,func,u_chan1,16.00,2.320,13.680,ring_in_valid,slow,0.00,0.634,0.634,ring_in_valid,fast
ring_in_valid,input,ring_clk,func,u_chan2,16.00,2.060,13.940,ring_in_valid,slow,0.00,0.533,0.533,ring_in_valid,fast
ring_in_valid,input,ring_clk,func,u_chan3,16.00,1.809,14.191,ring_in_valid,slow,0.00,0.441,0.441,ring_in_valid,fast
ring_out_data,output,ring_clk,func,u_chan0,16.00,4.474,11.526,ring_out_data[0],slow,0.00,0.799,0.799,ring_out_data[0],fast
ring_out_data,output,ring_clk,func,u_chan1,16.00,4.362,11.638,ring_out_data[0],slow,0.00,0.704,0.704,ring_out_data[3],fast
ring_out_data,output,ring_clk,func,u_chan2,16.00,4.054,11.946,ring_out_data[0],slow,0.00,0.664,0.664,ring_out_data[0],fast
ring_out_data,output,ring_clk,func,u_chan3,16.00,4.841,11.159,ring_out_data[1],slow,0.00,1.288,1.288,ring_out_data[4],fast
ring_out_valid,output,ring_clk,func,u_chan0,16.00,6.614,9.386,ring_out_valid,slow,0.00,0.948,0.948,ring_out_valid,fast
ring_out_valid,output,ring_clk,func,u_chan1,16.00,6.485,9.515,ring_out_valid,slow,0.00,0.845,0.845,ring_out_valid,fast
ring_out_valid,output,ring_clk,func,u_chan2,16.00,6.132,9.868,ring_out_valid,slow,0.00,0.762,0.762,ring_out_valid,fast
ring_out_valid,output,ring_clk,func,u_chan3,16.00,4.982,11.018,ring_out_valid,slow,0.00,1.427,1.427,ring_out_valid,fast
scan_en,input,clk,shift,u_chan0,4.25,,,,,0.00,,,,
scan_en,input,clk,shift,u_chan1,4.25,,,,,0.00,,,,
scan_en,input,clk,shift,u_chan2,4.25,,,,,0.00,,,,
scan_en,input,clk,shift,u_chan3,4.25,,,,,0.00,,,,
scan_in,input,clk ring_clk,shift,u_chan0,4.25,1.617,2.633,scan_in[0],slow,0.00,0.138,0.138,scan_in[3],fast
scan_in,input,clk ring_clk,shift,u_chan1,4.25,1.620,2.630,scan_in[0],slow,0.00,0.196,0.196,scan_in[1],fast
scan_in,input,clk ring_clk,shift,u_chan2,4.25,4.835,-0.585,scan_in[3],slow,0.00,0.105,0.105,scan_in[3],fast
scan_in,input,clk ring_clk,shift,u_chan3,4.25,2.727,1.523,scan_in[3],slow,0.00,0.237,0.237,scan_in[1],fast
scan_out,output,clk ring_clk,shift,u_chan0,4.25,5.595,-1.345,scan_out[3],slow,0.00,0.424,0.424,scan_out[2],fast
scan_out,output,clk ring_clk,shift,u_chan1,4.25,1.555,2.695,scan_out[3],slow,0.00,-0.345,-0.345,scan_out[0],slow
scan_out,output,clk ring_clk,shift,u_chan2,4.25,5.247,-0.997,scan_out[1],slow,0.00,-0.043,-0.043,scan_out[2],fast
scan_out,output,clk ring_clk,shift,u_chan3,4.25,5.785,-1.535,scan_out[3],slow,0.00,0.082,0.082,scan_out[0],fast
wr_data,input,clk,func,u_chan0,4.25,1.085,3.165,wr_data[60],slow,0.00,0.222,0.222,wr_data[7],fast
wr_data,input,clk,func,u_chan1,4.25,1.326,2.924,wr_data[63],slow,0.00,0.252,0.252,wr_data[48],fast
wr_data,input,clk,func,u_chan2,4.25,1.156,3.094,wr_data[26],slow,0.00,0.212,0.212,wr_data[4],fast
wr_data,input,clk,func,u_chan3,4.25,0.742,3.508,wr_data[2],slow,0.00,0.051,0.051,wr_data[37],fast
wr_req_buffer,output,clk,func,u_chan0,4.25,0.037,4.213,wr_req_buffer[15],slow,0.00,-0.060,-0.060,wr_req_buffer[11],slow
wr_req_buffer,output,clk,func,u_chan1,4.25,-0.098,4.348,wr_req_buffer[14],fast,0.00,-0.311,-0.311,wr_req_buffer[17],slow
wr_req_buffer,output,clk,func,u_chan2,4.25,-0.013,4.263,wr_req_buffer[14],slow,0.00,-0.248,-0.248,wr_req_buffer[0],slow
wr_req_buffer,output,clk,func,u_chan3,4.25,0.903,3.347,wr_req_buffer[15],slow,0.00,0.101,0.101,wr_req_buffer[6],fast
wr_req_valid,output,clk,func,u_chan0,4.25,0.877,3.373,wr_req_valid,slow,0.00,0.021,0.021,wr_req_valid,fast
wr_req_valid,output,clk,func,u_chan1,4.25,0.305,3.945,wr_req_valid,slow,0.00,-0.174,-0.174,wr_req_valid,slow
wr_req_valid,output,clk,func,u_chan2,4.25,0.831,3.419,wr_req_valid,slow,0.00,0.033,0.033,wr_req_valid,fast
wr_req_valid,output,clk,func,u_chan3,4.25,1.134,3.116,wr_req_valid,slow,0.00,0.191,0.191,wr_req_valid,fast
wr_valid,input,clk,func,u_chan0,4.25,0.903,3.347,wr_valid,slow,0.00,0.239,0.239,wr_valid,fast
wr_valid,input,clk,func,u_chan1,4.25,1.370,2.880,wr_valid,slow,0.00,0.387,0.387,wr_valid,fast
wr_valid,input,clk,func,u_chan2,4.25,0.962,3.288,wr_valid,slow,0.00,0.274,0.274,wr_valid,fast
wr_valid,input,clk,func,u_chan3,4.25,0.665,3.585,wr_valid,slow,0.00,0.126,0.126,wr_valid,fast
