port,direction,clock,mode,instance,budget_max_ns,flat_max_ns,setup_margin_ns,setup_bit,setup_corner,budget_min_ns,flat_min_ns,hold_margin_ns,hold_bit,hold_corner,before_max_ns,before_min_ns,run
cmd_credit_die,output,clk,func,u_chan0,4.25,1.352,2.898,cmd_credit_die[0],slow,-0.40,0.398,0.798,cmd_credit_die[1],fast,0.991,0.127,8af825f
cmd_credit_die,output,clk,func,u_chan1,4.25,0.434,3.816,cmd_credit_die[0],slow,-0.40,0.125,0.525,cmd_credit_die[1],fast,0.556,-0.048,8af825f
cmd_credit_die,output,clk,func,u_chan2,4.25,0.424,3.826,cmd_credit_die[0],slow,-0.40,0.107,0.507,cmd_credit_die[1],fast,1.130,0.166,8af825f
cmd_credit_die,output,clk,func,u_chan3,4.25,0.487,3.763,cmd_credit_die[1],slow,-0.40,0.150,0.550,cmd_credit_die[0],fast,0.447,-0.033,8af825f
cmd_credit_valid,output,clk,func,u_chan0,4.25,1.305,2.945,cmd_credit_valid,slow,-0.40,0.385,0.785,cmd_credit_valid,fast,1.012,0.134,8af825f
cmd_credit_valid,output,clk,func,u_chan1,4.25,0.430,3.820,cmd_credit_valid,slow,-0.40,0.122,0.522,cmd_credit_valid,fast,0.267,-0.217,8af825f
cmd_credit_valid,output,clk,func,u_chan2,4.25,0.409,3.841,cmd_credit_valid,slow,-0.40,0.107,0.507,cmd_credit_valid,fast,1.033,0.145,8af825f
cmd_credit_valid,output,clk,func,u_chan3,4.25,0.493,3.757,cmd_credit_valid,slow,-0.40,0.154,0.554,cmd_credit_valid,fast,0.449,-0.033,8af825f
cmd_data,input,clk,func,u_chan0,4.25,1.183,3.067,cmd_data[14],slow,0.00,0.060,0.060,cmd_data[62],fast,0.962,0.148,8af825f
cmd_data,input,clk,func,u_chan1,4.25,1.208,3.042,cmd_data[36],slow,0.00,0.284,0.284,cmd_data[43],fast,0.814,0.148,8af825f
cmd_data,input,clk,func,u_chan2,4.25,1.785,2.465,cmd_data[0],slow,0.00,0.067,0.067,cmd_data[63],fast,0.717,0.113,8af825f
cmd_data,input,clk,func,u_chan3,4.25,1.187,3.063,cmd_data[23],slow,0.00,0.054,0.054,cmd_data[32],fast,1.561,0.214,8af825f
cmd_valid,input,clk,func,u_chan0,4.25,0.603,3.647,cmd_valid,slow,0.00,0.107,0.107,cmd_valid,fast,0.877,0.226,8af825f
cmd_valid,input,clk,func,u_chan1,4.25,0.479,3.771,cmd_valid,slow,0.00,0.064,0.064,cmd_valid,fast,0.877,0.207,8af825f
cmd_valid,input,clk,func,u_chan2,4.25,0.973,3.277,cmd_valid,slow,0.00,0.245,0.245,cmd_valid,fast,0.827,0.193,8af825f
cmd_valid,input,clk,func,u_chan3,4.25,1.037,3.213,cmd_valid,slow,0.00,0.266,0.266,cmd_valid,fast,0.795,0.145,8af825f
cpl_credit,input,clk,func,u_chan0,4.25,0.429,3.821,cpl_credit,slow,0.00,0.056,0.056,cpl_credit,fast,1.002,0.241,8af825f
cpl_credit,input,clk,func,u_chan1,4.25,0.508,3.742,cpl_credit,slow,0.00,0.080,0.080,cpl_credit,fast,1.097,0.309,8af825f
cpl_credit,input,clk,func,u_chan2,4.25,0.993,3.257,cpl_credit,slow,0.00,0.244,0.244,cpl_credit,fast,1.380,0.375,8af825f
cpl_credit,input,clk,func,u_chan3,4.25,0.594,3.656,cpl_credit,slow,0.00,0.083,0.083,cpl_credit,fast,1.030,0.197,8af825f
cpl_data,output,clk,func,u_chan0,4.25,0.386,3.864,cpl_data[5],slow,-0.40,0.108,0.508,cpl_data[31],fast,1.196,0.185,8af825f
cpl_data,output,clk,func,u_chan1,4.25,1.290,2.960,cpl_data[2],slow,-0.40,0.228,0.628,cpl_data[17],fast,0.068,-0.034,8af825f
cpl_data,output,clk,func,u_chan2,4.25,0.971,3.279,cpl_data[4],slow,-0.40,0.168,0.568,cpl_data[26],fast,0.692,-0.038,8af825f
cpl_data,output,clk,func,u_chan3,4.25,0.385,3.865,cpl_data[9],slow,-0.40,0.108,0.508,cpl_data[27],fast,0.659,-0.156,8af825f
cpl_valid,output,clk,func,u_chan0,4.25,0.743,3.507,cpl_valid,slow,-0.40,0.156,0.556,cpl_valid,fast,1.446,0.115,8af825f
cpl_valid,output,clk,func,u_chan1,4.25,1.521,2.729,cpl_valid,slow,-0.40,0.340,0.740,cpl_valid,fast,0.909,0.058,8af825f
cpl_valid,output,clk,func,u_chan2,4.25,1.191,3.059,cpl_valid,slow,-0.40,0.312,0.712,cpl_valid,fast,1.555,0.211,8af825f
cpl_valid,output,clk,func,u_chan3,4.25,0.745,3.505,cpl_valid,slow,-0.40,0.152,0.552,cpl_valid,fast,0.437,-0.039,8af825f
phy_ale,output,clk,func,u_chan0,4.00,3.922,0.078,phy_ale,slow,0.00,0.164,0.164,phy_ale,fast,3.763,0.079,8af825f
phy_ale,output,clk,func,u_chan1,4.00,3.910,0.090,phy_ale,slow,0.00,0.159,0.159,phy_ale,fast,3.843,0.126,8af825f
phy_ale,output,clk,func,u_chan2,4.00,3.881,0.119,phy_ale,slow,0.00,0.133,0.133,phy_ale,fast,3.912,0.172,8af825f
phy_ale,output,clk,func,u_chan3,4.00,3.866,0.134,phy_ale,slow,0.00,0.127,0.127,phy_ale,fast,3.923,0.179,8af825f
phy_ce_n,output,clk,func,u_chan0,4.00,3.924,0.076,phy_ce_n[3],slow,0.00,0.164,0.164,phy_ce_n[3],fast,3.765,0.079,8af825f
phy_ce_n,output,clk,func,u_chan1,4.00,3.912,0.088,phy_ce_n[3],slow,0.00,0.159,0.159,phy_ce_n[3],fast,3.845,0.126,8af825f
phy_ce_n,output,clk,func,u_chan2,4.00,3.883,0.117,phy_ce_n[3],slow,0.00,0.133,0.133,phy_ce_n[3],fast,3.914,0.172,8af825f
phy_ce_n,output,clk,func,u_chan3,4.00,3.868,0.132,phy_ce_n[3],slow,0.00,0.127,0.127,phy_ce_n[3],fast,3.925,0.179,8af825f
phy_cle,output,clk,func,u_chan0,4.00,3.918,0.082,phy_cle,slow,0.00,0.163,0.163,phy_cle,fast,3.772,0.080,8af825f
phy_cle,output,clk,func,u_chan1,4.00,3.906,0.094,phy_cle,slow,0.00,0.158,0.158,phy_cle,fast,3.852,0.127,8af825f
phy_cle,output,clk,func,u_chan2,4.00,3.877,0.123,phy_cle,slow,0.00,0.132,0.132,phy_cle,fast,3.921,0.173,8af825f
phy_cle,output,clk,func,u_chan3,4.00,3.862,0.138,phy_cle,slow,0.00,0.126,0.126,phy_cle,fast,3.932,0.180,8af825f
phy_ddr,output,clk,func,u_chan0,4.00,3.917,0.083,phy_ddr,slow,0.00,0.163,0.163,phy_ddr,fast,3.761,0.079,8af825f
phy_ddr,output,clk,func,u_chan1,4.00,3.905,0.095,phy_ddr,slow,0.00,0.158,0.158,phy_ddr,fast,3.841,0.126,8af825f
phy_ddr,output,clk,func,u_chan2,4.00,3.876,0.124,phy_ddr,slow,0.00,0.132,0.132,phy_ddr,fast,3.910,0.172,8af825f
phy_ddr,output,clk,func,u_chan3,4.00,3.861,0.139,phy_ddr,slow,0.00,0.126,0.126,phy_ddr,fast,3.921,0.179,8af825f
phy_din,input,clk,func,u_chan0,4.40,4.238,0.162,phy_din[7],slow,-0.10,0.036,0.136,phy_din[5],fast,4.285,0.071,8af825f
phy_din,input,clk,func,u_chan1,4.40,4.268,0.132,phy_din[7],slow,-0.10,0.040,0.140,phy_din[6],fast,4.206,0.024,8af825f
phy_din,input,clk,func,u_chan2,4.40,4.278,0.122,phy_din[5],slow,-0.10,0.066,0.166,phy_din[4],fast,4.137,-0.042,8af825f
phy_din,input,clk,func,u_chan3,4.40,4.293,0.107,phy_din[7],slow,-0.10,0.072,0.172,phy_din[4],fast,4.125,-0.053,8af825f
phy_din_valid,input,clk,func,u_chan0,4.40,4.229,0.171,phy_din_valid,slow,-0.10,0.036,0.136,phy_din_valid,fast,4.281,0.071,8af825f
phy_din_valid,input,clk,func,u_chan1,4.40,4.245,0.155,phy_din_valid,slow,-0.10,0.042,0.142,phy_din_valid,fast,4.201,0.024,8af825f
phy_din_valid,input,clk,func,u_chan2,4.40,4.265,0.135,phy_din_valid,slow,-0.10,0.066,0.166,phy_din_valid,fast,4.132,-0.042,8af825f
phy_din_valid,input,clk,func,u_chan3,4.40,4.281,0.119,phy_din_valid,slow,-0.10,0.072,0.172,phy_din_valid,fast,4.121,-0.053,8af825f
phy_dout,output,clk,func,u_chan0,4.00,3.921,0.079,phy_dout[3],slow,0.00,0.163,0.163,phy_dout[0],fast,3.766,0.079,8af825f
phy_dout,output,clk,func,u_chan1,4.00,3.909,0.091,phy_dout[3],slow,0.00,0.159,0.159,phy_dout[7],fast,3.847,0.126,8af825f
phy_dout,output,clk,func,u_chan2,4.00,3.881,0.119,phy_dout[3],slow,0.00,0.133,0.133,phy_dout[7],fast,3.915,0.172,8af825f
phy_dout,output,clk,func,u_chan3,4.00,3.865,0.135,phy_dout[5],slow,0.00,0.127,0.127,phy_dout[7],fast,3.926,0.179,8af825f
phy_dout_valid,output,clk,func,u_chan0,4.00,3.919,0.081,phy_dout_valid,slow,0.00,0.164,0.164,phy_dout_valid,fast,3.762,0.079,8af825f
phy_dout_valid,output,clk,func,u_chan1,4.00,3.907,0.093,phy_dout_valid,slow,0.00,0.159,0.159,phy_dout_valid,fast,3.841,0.126,8af825f
phy_dout_valid,output,clk,func,u_chan2,4.00,3.878,0.122,phy_dout_valid,slow,0.00,0.133,0.133,phy_dout_valid,fast,3.911,0.172,8af825f
phy_dout_valid,output,clk,func,u_chan3,4.00,3.863,0.137,phy_dout_valid,slow,0.00,0.127,0.127,phy_dout_valid,fast,3.922,0.179,8af825f
phy_rb_n,input,clk,func,u_chan0,4.40,4.238,0.162,phy_rb_n[2],slow,-0.10,0.036,0.136,phy_rb_n[3],fast,4.283,0.071,8af825f
phy_rb_n,input,clk,func,u_chan1,4.40,4.266,0.134,phy_rb_n[0],slow,-0.10,0.042,0.142,phy_rb_n[3],fast,4.204,0.024,8af825f
phy_rb_n,input,clk,func,u_chan2,4.40,4.284,0.116,phy_rb_n[2],slow,-0.10,0.068,0.168,phy_rb_n[3],fast,4.135,-0.042,8af825f
phy_rb_n,input,clk,func,u_chan3,4.40,4.311,0.089,phy_rb_n[1],slow,-0.10,0.073,0.173,phy_rb_n[0],fast,4.123,-0.052,8af825f
phy_rd_req,output,clk,func,u_chan0,4.00,3.921,0.079,phy_rd_req,slow,0.00,0.164,0.164,phy_rd_req,fast,3.763,0.079,8af825f
phy_rd_req,output,clk,func,u_chan1,4.00,3.909,0.091,phy_rd_req,slow,0.00,0.159,0.159,phy_rd_req,fast,3.843,0.126,8af825f
phy_rd_req,output,clk,func,u_chan2,4.00,3.880,0.120,phy_rd_req,slow,0.00,0.133,0.133,phy_rd_req,fast,3.912,0.172,8af825f
phy_rd_req,output,clk,func,u_chan3,4.00,3.865,0.135,phy_rd_req,slow,0.00,0.127,0.127,phy_rd_req,fast,3.923,0.179,8af825f
phy_wr_n,output,clk,func,u_chan0,4.00,3.920,0.080,phy_wr_n,slow,0.00,0.164,0.164,phy_wr_n,fast,3.765,0.079,8af825f
phy_wr_n,output,clk,func,u_chan1,4.00,3.908,0.092,phy_wr_n,slow,0.00,0.159,0.159,phy_wr_n,fast,3.845,0.126,8af825f
phy_wr_n,output,clk,func,u_chan2,4.00,3.879,0.121,phy_wr_n,slow,0.00,0.133,0.133,phy_wr_n,fast,3.914,0.172,8af825f
phy_wr_n,output,clk,func,u_chan3,4.00,3.864,0.136,phy_wr_n,slow,0.00,0.127,0.127,phy_wr_n,fast,3.925,0.179,8af825f
rd_credit,input,clk,func,u_chan0,4.25,1.088,3.162,rd_credit,slow,0.00,0.277,0.277,rd_credit,fast,0.814,0.218,8af825f
rd_credit,input,clk,func,u_chan1,4.25,0.749,3.501,rd_credit,slow,0.00,0.160,0.160,rd_credit,fast,0.818,0.191,8af825f
rd_credit,input,clk,func,u_chan2,4.25,0.971,3.279,rd_credit,slow,0.00,0.258,0.258,rd_credit,fast,0.996,0.284,8af825f
rd_credit,input,clk,func,u_chan3,4.25,0.937,3.313,rd_credit,slow,0.00,0.236,0.236,rd_credit,fast,1.839,0.571,8af825f
rd_data,output,clk,func,u_chan0,4.25,0.343,3.907,rd_data[62],slow,-0.40,0.067,0.467,rd_data[61],fast,1.553,0.052,8af825f
rd_data,output,clk,func,u_chan1,4.25,0.588,3.662,rd_data[48],slow,-0.40,0.038,0.438,rd_data[61],fast,0.212,-0.052,8af825f
rd_data,output,clk,func,u_chan2,4.25,0.654,3.596,rd_data[62],slow,-0.40,0.104,0.504,rd_data[57],fast,0.059,-0.042,8af825f
rd_data,output,clk,func,u_chan3,4.25,0.472,3.778,rd_data[39],slow,-0.40,0.121,0.521,rd_data[57],fast,1.246,-0.126,8af825f
rd_header,output,clk,func,u_chan0,4.25,0.329,3.921,rd_header,slow,-0.40,0.069,0.469,rd_header,fast,1.079,0.267,8af825f
rd_header,output,clk,func,u_chan1,4.25,0.314,3.936,rd_header,slow,-0.40,0.043,0.443,rd_header,fast,0.204,-0.047,8af825f
rd_header,output,clk,func,u_chan2,4.25,0.405,3.845,rd_header,slow,-0.40,0.116,0.516,rd_header,fast,0.049,-0.037,8af825f
rd_header,output,clk,func,u_chan3,4.25,0.468,3.782,rd_header,slow,-0.40,0.136,0.536,rd_header,fast,0.438,-0.125,8af825f
rd_last,output,clk,func,u_chan0,4.25,,,,,-0.4,,,,,,,8af825f
rd_last,output,clk,func,u_chan1,4.25,,,,,-0.4,,,,,,,8af825f
rd_last,output,clk,func,u_chan2,4.25,,,,,-0.4,,,,,,,8af825f
rd_last,output,clk,func,u_chan3,4.25,,,,,-0.4,,,,,,,8af825f
rd_valid,output,clk,func,u_chan0,4.25,0.960,3.290,rd_valid,slow,-0.40,0.114,0.514,rd_valid,fast,1.770,0.118,8af825f
rd_valid,output,clk,func,u_chan1,4.25,0.850,3.400,rd_valid,slow,-0.40,0.136,0.536,rd_valid,fast,0.658,-0.085,8af825f
rd_valid,output,clk,func,u_chan2,4.25,0.939,3.311,rd_valid,slow,-0.40,0.108,0.508,rd_valid,fast,0.940,0.069,8af825f
rd_valid,output,clk,func,u_chan3,4.25,0.997,3.253,rd_valid,slow,-0.40,0.176,0.576,rd_valid,fast,1.068,0.040,8af825f
ring_in_data,input,ring_clk,func,u_chan0,16.00,1.112,14.888,ring_in_data[2],slow,0.00,0.253,0.253,ring_in_data[3],fast,1.266,0.138,8af825f
ring_in_data,input,ring_clk,func,u_chan1,16.00,2.305,13.695,ring_in_data[0],slow,0.00,0.505,0.505,ring_in_data[3],fast,2.345,0.589,8af825f
ring_in_data,input,ring_clk,func,u_chan2,16.00,2.429,13.571,ring_in_data[0],slow,0.00,0.530,0.530,ring_in_data[3],fast,2.157,0.479,8af825f
ring_in_data,input,ring_clk,func,u_chan3,16.00,2.326,13.674,ring_in_data[4],slow,0.00,0.536,0.536,ring_in_data[3],fast,2.001,0.444,8af825f
ring_in_valid,input,ring_clk,func,u_chan0,16.00,0.825,15.175,ring_in_valid,slow,0.00,0.246,0.246,ring_in_valid,fast,0.618,0.156,8af825f
ring_in_valid,input,ring_clk,func,u_chan1,16.00,2.383,13.617,ring_in_valid,slow,0.00,0.606,0.606,ring_in_valid,fast,2.320,0.634,8af825f
ring_in_valid,input,ring_clk,func,u_chan2,16.00,2.653,13.347,ring_in_valid,slow,0.00,0.673,0.673,ring_in_valid,fast,2.060,0.533,8af825f
ring_in_valid,input,ring_clk,func,u_chan3,16.00,2.437,13.563,ring_in_valid,slow,0.00,0.625,0.625,ring_in_valid,fast,1.809,0.441,8af825f
ring_out_data,output,ring_clk,func,u_chan0,16.00,4.212,11.788,ring_out_data[7],slow,0.00,0.746,0.746,ring_out_data[0],fast,4.474,0.799,8af825f
ring_out_data,output,ring_clk,func,u_chan1,16.00,4.440,11.560,ring_out_data[0],slow,0.00,0.769,0.769,ring_out_data[0],fast,4.362,0.704,8af825f
ring_out_data,output,ring_clk,func,u_chan2,16.00,4.298,11.702,ring_out_data[7],slow,0.00,0.759,0.759,ring_out_data[0],fast,4.054,0.664,8af825f
ring_out_data,output,ring_clk,func,u_chan3,16.00,2.550,13.450,ring_out_data[5],slow,0.00,0.744,0.744,ring_out_data[4],fast,4.841,1.288,8af825f
ring_out_valid,output,ring_clk,func,u_chan0,16.00,6.039,9.961,ring_out_valid,slow,0.00,0.912,0.912,ring_out_valid,fast,6.614,0.948,8af825f
ring_out_valid,output,ring_clk,func,u_chan1,16.00,6.444,9.556,ring_out_valid,slow,0.00,0.986,0.986,ring_out_valid,fast,6.485,0.845,8af825f
ring_out_valid,output,ring_clk,func,u_chan2,16.00,6.110,9.890,ring_out_valid,slow,0.00,0.934,0.934,ring_out_valid,fast,6.132,0.762,8af825f
ring_out_valid,output,ring_clk,func,u_chan3,16.00,2.247,13.753,ring_out_valid,slow,0.00,0.731,0.731,ring_out_valid,fast,4.982,1.427,8af825f
scan_en,input,clk,shift,u_chan0,4.25,5.328,-1.078,scan_en,slow,-0.40,0.301,0.701,scan_en,fast,,,8af825f
scan_en,input,clk,shift,u_chan1,4.25,5.112,-0.862,scan_en,slow,-0.40,0.223,0.623,scan_en,fast,,,8af825f
scan_en,input,clk,shift,u_chan2,4.25,5.162,-0.912,scan_en,slow,-0.40,0.256,0.656,scan_en,fast,,,8af825f
scan_en,input,clk,shift,u_chan3,4.25,5.393,-1.143,scan_en,slow,-0.40,0.337,0.737,scan_en,fast,,,8af825f
scan_in,input,clk ring_clk,shift,u_chan0,6.00,5.140,0.860,scan_in[3],slow,-0.40,0.067,0.467,scan_in[2],fast,1.617,0.138,8af825f
scan_in,input,clk ring_clk,shift,u_chan1,6.00,4.829,1.171,scan_in[2],slow,-0.40,0.055,0.455,scan_in[2],fast,1.620,0.196,8af825f
scan_in,input,clk ring_clk,shift,u_chan2,6.00,4.805,1.195,scan_in[3],slow,-0.40,0.060,0.460,scan_in[3],fast,4.835,0.105,8af825f
scan_in,input,clk ring_clk,shift,u_chan3,6.00,5.092,0.908,scan_in[2],slow,-0.40,0.162,0.562,scan_in[0],fast,2.727,0.237,8af825f
scan_out,output,clk ring_clk,shift,u_chan0,6.00,3.705,2.295,scan_out[3],slow,-0.40,0.044,0.444,scan_out[0],fast,5.595,0.424,8af825f
scan_out,output,clk ring_clk,shift,u_chan1,6.00,1.109,4.891,scan_out[3],slow,-0.40,0.040,0.440,scan_out[0],fast,1.555,-0.345,8af825f
scan_out,output,clk ring_clk,shift,u_chan2,6.00,3.795,2.205,scan_out[3],slow,-0.40,0.111,0.511,scan_out[0],fast,5.247,-0.043,8af825f
scan_out,output,clk ring_clk,shift,u_chan3,6.00,5.362,0.638,scan_out[3],slow,-0.40,0.113,0.513,scan_out[1],fast,5.785,0.082,8af825f
wr_data,input,clk,func,u_chan0,4.25,1.182,3.068,wr_data[28],slow,0.00,0.062,0.062,wr_data[5],fast,1.085,0.222,8af825f
wr_data,input,clk,func,u_chan1,4.25,1.312,2.938,wr_data[51],slow,0.00,0.319,0.319,wr_data[6],fast,1.326,0.252,8af825f
wr_data,input,clk,func,u_chan2,4.25,1.096,3.154,wr_data[19],slow,0.00,0.266,0.266,wr_data[44],fast,1.156,0.212,8af825f
wr_data,input,clk,func,u_chan3,4.25,1.055,3.195,wr_data[1],slow,0.00,0.034,0.034,wr_data[62],fast,0.742,0.051,8af825f
wr_req_buffer,output,clk,func,u_chan0,4.25,0.430,3.820,wr_req_buffer[16],slow,-0.40,0.120,0.520,wr_req_buffer[19],fast,0.037,-0.060,8af825f
wr_req_buffer,output,clk,func,u_chan1,4.25,0.454,3.796,wr_req_buffer[13],slow,-0.40,0.059,0.459,wr_req_buffer[19],fast,-0.098,-0.311,8af825f
wr_req_buffer,output,clk,func,u_chan2,4.25,0.951,3.299,wr_req_buffer[9],slow,-0.40,0.241,0.641,wr_req_buffer[10],fast,-0.013,-0.248,8af825f
wr_req_buffer,output,clk,func,u_chan3,4.25,0.157,4.093,wr_req_buffer[15],slow,-0.40,-0.112,0.288,wr_req_buffer[4],slow,0.903,0.101,8af825f
wr_req_valid,output,clk,func,u_chan0,4.25,0.749,3.501,wr_req_valid,slow,-0.40,0.141,0.541,wr_req_valid,fast,0.877,0.021,8af825f
wr_req_valid,output,clk,func,u_chan1,4.25,0.860,3.390,wr_req_valid,slow,-0.40,0.102,0.502,wr_req_valid,fast,0.305,-0.174,8af825f
wr_req_valid,output,clk,func,u_chan2,4.25,1.308,2.942,wr_req_valid,slow,-0.40,0.341,0.741,wr_req_valid,fast,0.831,0.033,8af825f
wr_req_valid,output,clk,func,u_chan3,4.25,1.446,2.804,wr_req_valid,slow,-0.40,0.355,0.755,wr_req_valid,fast,1.134,0.191,8af825f
wr_valid,input,clk,func,u_chan0,4.25,0.974,3.276,wr_valid,slow,0.00,0.243,0.243,wr_valid,fast,0.903,0.239,8af825f
wr_valid,input,clk,func,u_chan1,4.25,0.629,3.621,wr_valid,slow,0.00,0.094,0.094,wr_valid,fast,1.370,0.387,8af825f
wr_valid,input,clk,func,u_chan2,4.25,0.942,3.308,wr_valid,slow,0.00,0.246,0.246,wr_valid,fast,0.962,0.274,8af825f
wr_valid,input,clk,func,u_chan3,4.25,0.453,3.797,wr_valid,slow,0.00,0.058,0.058,wr_valid,fast,0.665,0.126,8af825f
