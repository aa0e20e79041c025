port,direction,clock,mode,instance,budget_max_ns,flat_max_ns,setup_margin_ns,setup_bit,setup_corner,budget_min_ns,flat_min_ns,hold_margin_ns,hold_bit,hold_corner,before_max_ns,before_min_ns,run
cmd_credit_die,output,clk,func,u_chan0,4.25,1.654,2.596,cmd_credit_die[0],slow,-0.40,0.507,0.907,cmd_credit_die[1],fast,0.991,0.127,6697cb2
cmd_credit_die,output,clk,func,u_chan1,4.25,0.633,3.617,cmd_credit_die[1],slow,-0.40,0.219,0.619,cmd_credit_die[1],fast,0.556,-0.048,6697cb2
cmd_credit_die,output,clk,func,u_chan2,4.25,0.634,3.616,cmd_credit_die[1],slow,-0.40,0.214,0.614,cmd_credit_die[1],fast,1.130,0.166,6697cb2
cmd_credit_die,output,clk,func,u_chan3,4.25,0.793,3.457,cmd_credit_die[0],slow,-0.40,0.277,0.677,cmd_credit_die[1],fast,0.447,-0.033,6697cb2
cmd_credit_valid,output,clk,func,u_chan0,4.25,1.569,2.681,cmd_credit_valid,slow,-0.40,0.502,0.902,cmd_credit_valid,fast,1.012,0.134,6697cb2
cmd_credit_valid,output,clk,func,u_chan1,4.25,0.634,3.616,cmd_credit_valid,slow,-0.40,0.220,0.620,cmd_credit_valid,fast,0.267,-0.217,6697cb2
cmd_credit_valid,output,clk,func,u_chan2,4.25,0.623,3.627,cmd_credit_valid,slow,-0.40,0.206,0.606,cmd_credit_valid,fast,1.033,0.145,6697cb2
cmd_credit_valid,output,clk,func,u_chan3,4.25,0.785,3.465,cmd_credit_valid,slow,-0.40,0.277,0.677,cmd_credit_valid,fast,0.449,-0.033,6697cb2
cmd_data,input,clk,func,u_chan0,4.25,0.972,3.278,cmd_data[1],slow,0.00,-0.167,-0.167,cmd_data[13],slow,0.962,0.148,6697cb2
cmd_data,input,clk,func,u_chan1,4.25,0.412,3.838,cmd_data[58],slow,0.00,0.006,0.006,cmd_data[60],slow,0.814,0.148,6697cb2
cmd_data,input,clk,func,u_chan2,4.25,0.468,3.782,cmd_data[28],slow,0.00,0.048,0.048,cmd_data[2],fast,0.717,0.113,6697cb2
cmd_data,input,clk,func,u_chan3,4.25,0.490,3.760,cmd_data[63],slow,0.00,-0.027,-0.027,cmd_data[2],slow,1.561,0.214,6697cb2
cmd_valid,input,clk,func,u_chan0,4.25,0.140,4.110,cmd_valid,slow,0.00,-0.171,-0.171,cmd_valid,slow,0.877,0.226,6697cb2
cmd_valid,input,clk,func,u_chan1,4.25,0.213,4.037,cmd_valid,slow,0.00,-0.098,-0.098,cmd_valid,slow,0.877,0.207,6697cb2
cmd_valid,input,clk,func,u_chan2,4.25,0.217,4.033,cmd_valid,slow,0.00,-0.087,-0.087,cmd_valid,slow,0.827,0.193,6697cb2
cmd_valid,input,clk,func,u_chan3,4.25,0.042,4.208,cmd_valid,slow,0.00,-0.248,-0.248,cmd_valid,slow,0.795,0.145,6697cb2
cpl_credit,input,clk,func,u_chan0,4.25,0.121,4.129,cpl_credit,slow,0.00,-0.184,-0.184,cpl_credit,slow,1.002,0.241,6697cb2
cpl_credit,input,clk,func,u_chan1,4.25,0.317,3.933,cpl_credit,slow,0.00,-0.005,-0.005,cpl_credit,fast,1.097,0.309,6697cb2
cpl_credit,input,clk,func,u_chan2,4.25,0.567,3.683,cpl_credit,slow,0.00,0.110,0.110,cpl_credit,fast,1.380,0.375,6697cb2
cpl_credit,input,clk,func,u_chan3,4.25,0.365,3.885,cpl_credit,slow,0.00,-0.009,-0.009,cpl_credit,fast,1.030,0.197,6697cb2
cpl_data,output,clk,func,u_chan0,4.25,0.593,3.657,cpl_data[24],slow,-0.40,0.192,0.592,cpl_data[7],fast,1.196,0.185,6697cb2
cpl_data,output,clk,func,u_chan1,4.25,1.543,2.707,cpl_data[8],slow,-0.40,0.359,0.759,cpl_data[21],fast,0.068,-0.034,6697cb2
cpl_data,output,clk,func,u_chan2,4.25,1.322,2.928,cpl_data[27],slow,-0.40,0.248,0.648,cpl_data[28],fast,0.692,-0.038,6697cb2
cpl_data,output,clk,func,u_chan3,4.25,0.632,3.618,cpl_data[31],slow,-0.40,0.204,0.604,cpl_data[29],fast,0.659,-0.156,6697cb2
cpl_valid,output,clk,func,u_chan0,4.25,0.946,3.304,cpl_valid,slow,-0.40,0.195,0.595,cpl_valid,fast,1.446,0.115,6697cb2
cpl_valid,output,clk,func,u_chan1,4.25,1.802,2.448,cpl_valid,slow,-0.40,0.452,0.852,cpl_valid,fast,0.909,0.058,6697cb2
cpl_valid,output,clk,func,u_chan2,4.25,1.416,2.834,cpl_valid,slow,-0.40,0.303,0.703,cpl_valid,fast,1.555,0.211,6697cb2
cpl_valid,output,clk,func,u_chan3,4.25,0.988,3.262,cpl_valid,slow,-0.40,0.280,0.680,cpl_valid,fast,0.437,-0.039,6697cb2
phy_ale,output,clk,func,u_chan0,4.00,4.062,-0.062,phy_ale,slow,0.00,0.201,0.201,phy_ale,fast,3.763,0.079,6697cb2
phy_ale,output,clk,func,u_chan1,4.00,4.043,-0.043,phy_ale,slow,0.00,0.199,0.199,phy_ale,fast,3.843,0.126,6697cb2
phy_ale,output,clk,func,u_chan2,4.00,3.958,0.042,phy_ale,slow,0.00,0.153,0.153,phy_ale,fast,3.912,0.172,6697cb2
phy_ale,output,clk,func,u_chan3,4.00,3.996,0.004,phy_ale,slow,0.00,0.164,0.164,phy_ale,fast,3.923,0.179,6697cb2
phy_ce_n,output,clk,func,u_chan0,4.00,4.065,-0.065,phy_ce_n[3],slow,0.00,0.201,0.201,phy_ce_n[3],fast,3.765,0.079,6697cb2
phy_ce_n,output,clk,func,u_chan1,4.00,4.046,-0.046,phy_ce_n[3],slow,0.00,0.199,0.199,phy_ce_n[3],fast,3.845,0.126,6697cb2
phy_ce_n,output,clk,func,u_chan2,4.00,3.961,0.039,phy_ce_n[3],slow,0.00,0.153,0.153,phy_ce_n[3],fast,3.914,0.172,6697cb2
phy_ce_n,output,clk,func,u_chan3,4.00,3.999,0.001,phy_ce_n[3],slow,0.00,0.164,0.164,phy_ce_n[3],fast,3.925,0.179,6697cb2
phy_cle,output,clk,func,u_chan0,4.00,4.067,-0.067,phy_cle,slow,0.00,0.202,0.202,phy_cle,fast,3.772,0.080,6697cb2
phy_cle,output,clk,func,u_chan1,4.00,4.048,-0.048,phy_cle,slow,0.00,0.200,0.200,phy_cle,fast,3.852,0.127,6697cb2
phy_cle,output,clk,func,u_chan2,4.00,3.963,0.037,phy_cle,slow,0.00,0.154,0.154,phy_cle,fast,3.921,0.173,6697cb2
phy_cle,output,clk,func,u_chan3,4.00,4.001,-0.001,phy_cle,slow,0.00,0.165,0.165,phy_cle,fast,3.932,0.180,6697cb2
phy_ddr,output,clk,func,u_chan0,4.00,4.061,-0.061,phy_ddr,slow,0.00,0.201,0.201,phy_ddr,fast,3.761,0.079,6697cb2
phy_ddr,output,clk,func,u_chan1,4.00,4.042,-0.042,phy_ddr,slow,0.00,0.199,0.199,phy_ddr,fast,3.841,0.126,6697cb2
phy_ddr,output,clk,func,u_chan2,4.00,3.957,0.043,phy_ddr,slow,0.00,0.153,0.153,phy_ddr,fast,3.910,0.172,6697cb2
phy_ddr,output,clk,func,u_chan3,4.00,3.995,0.005,phy_ddr,slow,0.00,0.164,0.164,phy_ddr,fast,3.921,0.179,6697cb2
phy_din,input,clk,func,u_chan0,4.40,3.985,0.415,phy_din[7],slow,-0.10,-0.127,-0.027,phy_din[6],slow,4.285,0.071,6697cb2
phy_din,input,clk,func,u_chan1,4.40,4.004,0.396,phy_din[7],slow,-0.10,-0.108,-0.008,phy_din[6],slow,4.206,0.024,6697cb2
phy_din,input,clk,func,u_chan2,4.40,4.089,0.311,phy_din[7],slow,-0.10,-0.023,0.077,phy_din[6],slow,4.137,-0.042,6697cb2
phy_din,input,clk,func,u_chan3,4.40,4.050,0.350,phy_din[7],slow,-0.10,-0.062,0.038,phy_din[6],slow,4.125,-0.053,6697cb2
phy_din_valid,input,clk,func,u_chan0,4.40,3.980,0.420,phy_din_valid,slow,-0.10,-0.127,-0.027,phy_din_valid,slow,4.281,0.071,6697cb2
phy_din_valid,input,clk,func,u_chan1,4.40,3.999,0.401,phy_din_valid,slow,-0.10,-0.108,-0.008,phy_din_valid,slow,4.201,0.024,6697cb2
phy_din_valid,input,clk,func,u_chan2,4.40,4.084,0.316,phy_din_valid,slow,-0.10,-0.023,0.077,phy_din_valid,slow,4.132,-0.042,6697cb2
phy_din_valid,input,clk,func,u_chan3,4.40,4.046,0.354,phy_din_valid,slow,-0.10,-0.061,0.039,phy_din_valid,slow,4.121,-0.053,6697cb2
phy_dout,output,clk,func,u_chan0,4.00,4.066,-0.066,phy_dout[2],slow,0.00,0.201,0.201,phy_dout[7],fast,3.766,0.079,6697cb2
phy_dout,output,clk,func,u_chan1,4.00,4.048,-0.048,phy_dout[2],slow,0.00,0.199,0.199,phy_dout[7],fast,3.847,0.126,6697cb2
phy_dout,output,clk,func,u_chan2,4.00,3.962,0.038,phy_dout[3],slow,0.00,0.153,0.153,phy_dout[7],fast,3.915,0.172,6697cb2
phy_dout,output,clk,func,u_chan3,4.00,4.000,0.000,phy_dout[2],slow,0.00,0.164,0.164,phy_dout[7],fast,3.926,0.179,6697cb2
phy_dout_valid,output,clk,func,u_chan0,4.00,4.061,-0.061,phy_dout_valid,slow,0.00,0.201,0.201,phy_dout_valid,fast,3.762,0.079,6697cb2
phy_dout_valid,output,clk,func,u_chan1,4.00,4.042,-0.042,phy_dout_valid,slow,0.00,0.199,0.199,phy_dout_valid,fast,3.841,0.126,6697cb2
phy_dout_valid,output,clk,func,u_chan2,4.00,3.957,0.043,phy_dout_valid,slow,0.00,0.153,0.153,phy_dout_valid,fast,3.911,0.172,6697cb2
phy_dout_valid,output,clk,func,u_chan3,4.00,3.995,0.005,phy_dout_valid,slow,0.00,0.164,0.164,phy_dout_valid,fast,3.922,0.179,6697cb2
phy_rb_n,input,clk,func,u_chan0,4.40,3.982,0.418,phy_rb_n[2],slow,-0.10,-0.126,-0.026,phy_rb_n[3],slow,4.283,0.071,6697cb2
phy_rb_n,input,clk,func,u_chan1,4.40,4.002,0.398,phy_rb_n[0],slow,-0.10,-0.107,-0.007,phy_rb_n[3],slow,4.204,0.024,6697cb2
phy_rb_n,input,clk,func,u_chan2,4.40,4.087,0.313,phy_rb_n[0],slow,-0.10,-0.023,0.077,phy_rb_n[1],slow,4.135,-0.042,6697cb2
phy_rb_n,input,clk,func,u_chan3,4.40,4.049,0.351,phy_rb_n[0],slow,-0.10,-0.060,0.040,phy_rb_n[3],slow,4.123,-0.052,6697cb2
phy_rd_req,output,clk,func,u_chan0,4.00,4.064,-0.064,phy_rd_req,slow,0.00,0.201,0.201,phy_rd_req,fast,3.763,0.079,6697cb2
phy_rd_req,output,clk,func,u_chan1,4.00,4.045,-0.045,phy_rd_req,slow,0.00,0.199,0.199,phy_rd_req,fast,3.843,0.126,6697cb2
phy_rd_req,output,clk,func,u_chan2,4.00,3.960,0.040,phy_rd_req,slow,0.00,0.153,0.153,phy_rd_req,fast,3.912,0.172,6697cb2
phy_rd_req,output,clk,func,u_chan3,4.00,3.998,0.002,phy_rd_req,slow,0.00,0.164,0.164,phy_rd_req,fast,3.923,0.179,6697cb2
phy_wr_n,output,clk,func,u_chan0,4.00,4.064,-0.064,phy_wr_n,slow,0.00,0.201,0.201,phy_wr_n,fast,3.765,0.079,6697cb2
phy_wr_n,output,clk,func,u_chan1,4.00,4.045,-0.045,phy_wr_n,slow,0.00,0.199,0.199,phy_wr_n,fast,3.845,0.126,6697cb2
phy_wr_n,output,clk,func,u_chan2,4.00,3.960,0.040,phy_wr_n,slow,0.00,0.153,0.153,phy_wr_n,fast,3.914,0.172,6697cb2
phy_wr_n,output,clk,func,u_chan3,4.00,3.998,0.002,phy_wr_n,slow,0.00,0.164,0.164,phy_wr_n,fast,3.925,0.179,6697cb2
rd_credit,input,clk,func,u_chan0,4.25,0.062,4.188,rd_credit,slow,0.00,-0.233,-0.233,rd_credit,slow,0.814,0.218,6697cb2
rd_credit,input,clk,func,u_chan1,4.25,0.516,3.734,rd_credit,slow,0.00,0.061,0.061,rd_credit,fast,0.818,0.191,6697cb2
rd_credit,input,clk,func,u_chan2,4.25,0.325,3.925,rd_credit,slow,0.00,0.012,0.012,rd_credit,slow,0.996,0.284,6697cb2
rd_credit,input,clk,func,u_chan3,4.25,0.108,4.142,rd_credit,slow,0.00,-0.186,-0.186,rd_credit,slow,1.839,0.571,6697cb2
rd_data,output,clk,func,u_chan0,4.25,0.314,3.936,rd_data[25],slow,-0.40,0.038,0.438,rd_data[61],fast,1.553,0.052,6697cb2
rd_data,output,clk,func,u_chan1,4.25,0.443,3.807,rd_data[50],slow,-0.40,0.115,0.515,rd_data[63],fast,0.212,-0.052,6697cb2
rd_data,output,clk,func,u_chan2,4.25,0.791,3.459,rd_data[31],slow,-0.40,0.031,0.431,rd_data[58],fast,0.059,-0.042,6697cb2
rd_data,output,clk,func,u_chan3,4.25,0.472,3.778,rd_data[28],slow,-0.40,0.113,0.513,rd_data[62],fast,1.246,-0.126,6697cb2
rd_header,output,clk,func,u_chan0,4.25,0.313,3.937,rd_header,slow,-0.40,0.045,0.445,rd_header,fast,1.079,0.267,6697cb2
rd_header,output,clk,func,u_chan1,4.25,0.433,3.817,rd_header,slow,-0.40,0.119,0.519,rd_header,fast,0.204,-0.047,6697cb2
rd_header,output,clk,func,u_chan2,4.25,0.300,3.950,rd_header,slow,-0.40,0.045,0.445,rd_header,fast,0.049,-0.037,6697cb2
rd_header,output,clk,func,u_chan3,4.25,0.470,3.780,rd_header,slow,-0.40,0.130,0.530,rd_header,fast,0.438,-0.125,6697cb2
rd_last,output,clk,func,u_chan0,4.25,,,,,-0.4,,,,,,,6697cb2
rd_last,output,clk,func,u_chan1,4.25,,,,,-0.4,,,,,,,6697cb2
rd_last,output,clk,func,u_chan2,4.25,,,,,-0.4,,,,,,,6697cb2
rd_last,output,clk,func,u_chan3,4.25,,,,,-0.4,,,,,,,6697cb2
rd_valid,output,clk,func,u_chan0,4.25,0.924,3.326,rd_valid,slow,-0.40,0.209,0.609,rd_valid,fast,1.770,0.118,6697cb2
rd_valid,output,clk,func,u_chan1,4.25,0.971,3.279,rd_valid,slow,-0.40,0.239,0.639,rd_valid,fast,0.658,-0.085,6697cb2
rd_valid,output,clk,func,u_chan2,4.25,0.844,3.406,rd_valid,slow,-0.40,0.215,0.615,rd_valid,fast,0.940,0.069,6697cb2
rd_valid,output,clk,func,u_chan3,4.25,0.996,3.254,rd_valid,slow,-0.40,0.272,0.672,rd_valid,fast,1.068,0.040,6697cb2
ring_in_data,input,ring_clk,func,u_chan0,16.00,0.928,15.072,ring_in_data[1],slow,0.00,0.176,0.176,ring_in_data[3],fast,1.266,0.138,6697cb2
ring_in_data,input,ring_clk,func,u_chan1,16.00,2.228,13.772,ring_in_data[1],slow,0.00,0.487,0.487,ring_in_data[6],fast,2.345,0.589,6697cb2
ring_in_data,input,ring_clk,func,u_chan2,16.00,2.255,13.745,ring_in_data[7],slow,0.00,0.548,0.548,ring_in_data[4],fast,2.157,0.479,6697cb2
ring_in_data,input,ring_clk,func,u_chan3,16.00,2.094,13.906,ring_in_data[2],slow,0.00,0.497,0.497,ring_in_data[5],fast,2.001,0.444,6697cb2
ring_in_valid,input,ring_clk,func,u_chan0,16.00,0.805,15.195,ring_in_valid,slow,0.00,0.236,0.236,ring_in_valid,fast,0.618,0.156,6697cb2
ring_in_valid,input,ring_clk,func,u_chan1,16.00,2.269,13.731,ring_in_valid,slow,0.00,0.570,0.570,ring_in_valid,fast,2.320,0.634,6697cb2
ring_in_valid,input,ring_clk,func,u_chan2,16.00,2.283,13.717,ring_in_valid,slow,0.00,0.596,0.596,ring_in_valid,fast,2.060,0.533,6697cb2
ring_in_valid,input,ring_clk,func,u_chan3,16.00,2.097,13.903,ring_in_valid,slow,0.00,0.548,0.548,ring_in_valid,fast,1.809,0.441,6697cb2
ring_out_data,output,ring_clk,func,u_chan0,16.00,4.341,11.659,ring_out_data[0],slow,0.00,0.751,0.751,ring_out_data[0],fast,4.474,0.799,6697cb2
ring_out_data,output,ring_clk,func,u_chan1,16.00,4.500,11.500,ring_out_data[0],slow,0.00,0.778,0.778,ring_out_data[0],fast,4.362,0.704,6697cb2
ring_out_data,output,ring_clk,func,u_chan2,16.00,4.265,11.735,ring_out_data[0],slow,0.00,0.743,0.743,ring_out_data[0],fast,4.054,0.664,6697cb2
ring_out_data,output,ring_clk,func,u_chan3,16.00,2.398,13.602,ring_out_data[2],slow,0.00,0.627,0.627,ring_out_data[3],fast,4.841,1.288,6697cb2
ring_out_valid,output,ring_clk,func,u_chan0,16.00,6.506,9.494,ring_out_valid,slow,0.00,0.894,0.894,ring_out_valid,fast,6.614,0.948,6697cb2
ring_out_valid,output,ring_clk,func,u_chan1,16.00,6.641,9.359,ring_out_valid,slow,0.00,0.921,0.921,ring_out_valid,fast,6.485,0.845,6697cb2
ring_out_valid,output,ring_clk,func,u_chan2,16.00,6.330,9.670,ring_out_valid,slow,0.00,0.864,0.864,ring_out_valid,fast,6.132,0.762,6697cb2
ring_out_valid,output,ring_clk,func,u_chan3,16.00,1.683,14.317,ring_out_valid,slow,0.00,0.585,0.585,ring_out_valid,fast,4.982,1.427,6697cb2
scan_en,input,clk,shift,u_chan0,4.25,,,,,-0.4,,,,,,,6697cb2
scan_en,input,clk,shift,u_chan1,4.25,,,,,-0.4,,,,,,,6697cb2
scan_en,input,clk,shift,u_chan2,4.25,,,,,-0.4,,,,,,,6697cb2
scan_en,input,clk,shift,u_chan3,4.25,,,,,-0.4,,,,,,,6697cb2
scan_in,input,clk ring_clk,shift,u_chan0,6.00,5.234,0.766,scan_in[0],slow,-0.40,0.250,0.650,scan_in[3],fast,1.617,0.138,6697cb2
scan_in,input,clk ring_clk,shift,u_chan1,6.00,4.753,1.247,scan_in[2],slow,-0.40,0.033,0.433,scan_in[2],fast,1.620,0.196,6697cb2
scan_in,input,clk ring_clk,shift,u_chan2,6.00,4.887,1.113,scan_in[3],slow,-0.40,0.089,0.489,scan_in[3],fast,4.835,0.105,6697cb2
scan_in,input,clk ring_clk,shift,u_chan3,6.00,5.094,0.906,scan_in[2],slow,-0.40,0.260,0.660,scan_in[2],fast,2.727,0.237,6697cb2
scan_out,output,clk ring_clk,shift,u_chan0,6.00,3.872,2.128,scan_out[3],slow,-0.40,0.012,0.412,scan_out[2],fast,5.595,0.424,6697cb2
scan_out,output,clk ring_clk,shift,u_chan1,6.00,2.506,3.494,scan_out[0],slow,-0.40,0.181,0.581,scan_out[1],fast,1.555,-0.345,6697cb2
scan_out,output,clk ring_clk,shift,u_chan2,6.00,3.883,2.117,scan_out[3],slow,-0.40,-0.081,0.319,scan_out[2],fast,5.247,-0.043,6697cb2
scan_out,output,clk ring_clk,shift,u_chan3,6.00,5.403,0.597,scan_out[3],slow,-0.40,0.169,0.569,scan_out[0],fast,5.785,0.082,6697cb2
wr_data,input,clk,func,u_chan0,4.25,0.600,3.650,wr_data[0],slow,0.00,0.023,0.023,wr_data[43],slow,1.085,0.222,6697cb2
wr_data,input,clk,func,u_chan1,4.25,0.358,3.892,wr_data[32],slow,0.00,-0.037,-0.037,wr_data[62],slow,1.326,0.252,6697cb2
wr_data,input,clk,func,u_chan2,4.25,0.418,3.832,wr_data[32],slow,0.00,0.037,0.037,wr_data[38],fast,1.156,0.212,6697cb2
wr_data,input,clk,func,u_chan3,4.25,1.548,2.702,wr_data[63],slow,0.00,-0.190,-0.190,wr_data[60],slow,0.742,0.051,6697cb2
wr_req_buffer,output,clk,func,u_chan0,4.25,0.593,3.657,wr_req_buffer[10],slow,-0.40,0.188,0.588,wr_req_buffer[12],fast,0.037,-0.060,6697cb2
wr_req_buffer,output,clk,func,u_chan1,4.25,0.569,3.681,wr_req_buffer[15],slow,-0.40,0.184,0.584,wr_req_buffer[16],fast,-0.098,-0.311,6697cb2
wr_req_buffer,output,clk,func,u_chan2,4.25,1.367,2.883,wr_req_buffer[19],slow,-0.40,0.291,0.691,wr_req_buffer[11],fast,-0.013,-0.248,6697cb2
wr_req_buffer,output,clk,func,u_chan3,4.25,0.299,3.951,wr_req_buffer[9],slow,-0.40,-0.002,0.398,wr_req_buffer[5],fast,0.903,0.101,6697cb2
wr_req_valid,output,clk,func,u_chan0,4.25,0.910,3.340,wr_req_valid,slow,-0.40,0.273,0.673,wr_req_valid,fast,0.877,0.021,6697cb2
wr_req_valid,output,clk,func,u_chan1,4.25,0.970,3.280,wr_req_valid,slow,-0.40,0.195,0.595,wr_req_valid,fast,0.305,-0.174,6697cb2
wr_req_valid,output,clk,func,u_chan2,4.25,1.413,2.837,wr_req_valid,slow,-0.40,0.362,0.762,wr_req_valid,fast,0.831,0.033,6697cb2
wr_req_valid,output,clk,func,u_chan3,4.25,1.592,2.658,wr_req_valid,slow,-0.40,0.506,0.906,wr_req_valid,fast,1.134,0.191,6697cb2
wr_valid,input,clk,func,u_chan0,4.25,0.015,4.235,wr_valid,fast,0.00,-0.309,-0.309,wr_valid,slow,0.903,0.239,6697cb2
wr_valid,input,clk,func,u_chan1,4.25,0.543,3.707,wr_valid,slow,0.00,0.079,0.079,wr_valid,fast,1.370,0.387,6697cb2
wr_valid,input,clk,func,u_chan2,4.25,0.270,3.980,wr_valid,slow,0.00,-0.037,-0.037,wr_valid,slow,0.962,0.274,6697cb2
wr_valid,input,clk,func,u_chan3,4.25,0.047,4.203,wr_valid,slow,0.00,-0.245,-0.245,wr_valid,slow,0.665,0.126,6697cb2
