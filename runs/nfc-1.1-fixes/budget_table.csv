port,direction,clock,mode,instance,budget_max_ns,flat_max_ns,setup_margin_ns,setup_bit,setup_corner,budget_min_ns,flat_min_ns,hold_margin_ns,hold_bit,hold_corner,before_max_ns,before_min_ns,run
cmd_credit_die,output,clk,func,u_chan0,4.25,1.331,2.919,cmd_credit_die[1],slow,-0.40,0.387,0.787,cmd_credit_die[0],fast,0.991,0.127,20a5c20
cmd_credit_die,output,clk,func,u_chan1,4.25,0.442,3.808,cmd_credit_die[0],slow,-0.40,0.128,0.528,cmd_credit_die[1],fast,0.556,-0.048,20a5c20
cmd_credit_die,output,clk,func,u_chan2,4.25,0.429,3.821,cmd_credit_die[0],slow,-0.40,0.102,0.502,cmd_credit_die[1],fast,1.130,0.166,20a5c20
cmd_credit_die,output,clk,func,u_chan3,4.25,0.486,3.764,cmd_credit_die[1],slow,-0.40,0.152,0.552,cmd_credit_die[1],fast,0.447,-0.033,20a5c20
cmd_credit_valid,output,clk,func,u_chan0,4.25,1.300,2.950,cmd_credit_valid,slow,-0.40,0.382,0.782,cmd_credit_valid,fast,1.012,0.134,20a5c20
cmd_credit_valid,output,clk,func,u_chan1,4.25,0.436,3.814,cmd_credit_valid,slow,-0.40,0.123,0.523,cmd_credit_valid,fast,0.267,-0.217,20a5c20
cmd_credit_valid,output,clk,func,u_chan2,4.25,0.403,3.847,cmd_credit_valid,slow,-0.40,0.102,0.502,cmd_credit_valid,fast,1.033,0.145,20a5c20
cmd_credit_valid,output,clk,func,u_chan3,4.25,0.494,3.756,cmd_credit_valid,slow,-0.40,0.155,0.555,cmd_credit_valid,fast,0.449,-0.033,20a5c20
cmd_data,input,clk,func,u_chan0,4.25,0.735,3.515,cmd_data[2],slow,0.00,0.050,0.050,cmd_data[31],fast,0.962,0.148,20a5c20
cmd_data,input,clk,func,u_chan1,4.25,0.481,3.769,cmd_data[36],slow,0.00,0.026,0.026,cmd_data[43],fast,0.814,0.148,20a5c20
cmd_data,input,clk,func,u_chan2,4.25,0.592,3.658,cmd_data[31],slow,0.00,0.072,0.072,cmd_data[0],fast,0.717,0.113,20a5c20
cmd_data,input,clk,func,u_chan3,4.25,0.678,3.572,cmd_data[63],slow,0.00,0.036,0.036,cmd_data[34],fast,1.561,0.214,20a5c20
cmd_valid,input,clk,func,u_chan0,4.25,0.668,3.582,cmd_valid,slow,0.00,0.148,0.148,cmd_valid,fast,0.877,0.226,20a5c20
cmd_valid,input,clk,func,u_chan1,4.25,0.451,3.799,cmd_valid,slow,0.00,0.057,0.057,cmd_valid,fast,0.877,0.207,20a5c20
cmd_valid,input,clk,func,u_chan2,4.25,0.326,3.924,cmd_valid,slow,0.00,0.000,0.000,cmd_valid,slow,0.827,0.193,20a5c20
cmd_valid,input,clk,func,u_chan3,4.25,0.378,3.872,cmd_valid,slow,0.00,0.023,0.023,cmd_valid,fast,0.795,0.145,20a5c20
cpl_credit,input,clk,func,u_chan0,4.25,0.281,3.969,cpl_credit,slow,0.00,-0.046,-0.046,cpl_credit,slow,1.002,0.241,20a5c20
cpl_credit,input,clk,func,u_chan1,4.25,0.525,3.725,cpl_credit,slow,0.00,0.086,0.086,cpl_credit,fast,1.097,0.309,20a5c20
cpl_credit,input,clk,func,u_chan2,4.25,0.481,3.769,cpl_credit,slow,0.00,0.055,0.055,cpl_credit,fast,1.380,0.375,20a5c20
cpl_credit,input,clk,func,u_chan3,4.25,0.677,3.573,cpl_credit,slow,0.00,0.100,0.100,cpl_credit,fast,1.030,0.197,20a5c20
cpl_data,output,clk,func,u_chan0,4.25,0.386,3.864,cpl_data[5],slow,-0.40,0.102,0.502,cpl_data[31],fast,1.196,0.185,20a5c20
cpl_data,output,clk,func,u_chan1,4.25,1.335,2.915,cpl_data[10],slow,-0.40,0.255,0.655,cpl_data[9],fast,0.068,-0.034,20a5c20
cpl_data,output,clk,func,u_chan2,4.25,1.231,3.019,cpl_data[29],slow,-0.40,0.212,0.612,cpl_data[31],fast,0.692,-0.038,20a5c20
cpl_data,output,clk,func,u_chan3,4.25,0.396,3.854,cpl_data[9],slow,-0.40,0.116,0.516,cpl_data[28],fast,0.659,-0.156,20a5c20
cpl_valid,output,clk,func,u_chan0,4.25,0.743,3.507,cpl_valid,slow,-0.40,0.113,0.513,cpl_valid,fast,1.446,0.115,20a5c20
cpl_valid,output,clk,func,u_chan1,4.25,1.554,2.696,cpl_valid,slow,-0.40,0.342,0.742,cpl_valid,fast,0.909,0.058,20a5c20
cpl_valid,output,clk,func,u_chan2,4.25,1.325,2.925,cpl_valid,slow,-0.40,0.315,0.715,cpl_valid,fast,1.555,0.211,20a5c20
cpl_valid,output,clk,func,u_chan3,4.25,0.753,3.497,cpl_valid,slow,-0.40,0.156,0.556,cpl_valid,fast,0.437,-0.039,20a5c20
phy_ale,output,clk,func,u_chan0,4.00,3.916,0.084,phy_ale,slow,0.00,0.157,0.157,phy_ale,fast,3.763,0.079,20a5c20
phy_ale,output,clk,func,u_chan1,4.00,3.882,0.118,phy_ale,slow,0.00,0.142,0.142,phy_ale,fast,3.843,0.126,20a5c20
phy_ale,output,clk,func,u_chan2,4.00,3.893,0.107,phy_ale,slow,0.00,0.145,0.145,phy_ale,fast,3.912,0.172,20a5c20
phy_ale,output,clk,func,u_chan3,4.00,3.854,0.146,phy_ale,slow,0.00,0.131,0.131,phy_ale,fast,3.923,0.179,20a5c20
phy_ce_n,output,clk,func,u_chan0,4.00,3.923,0.077,phy_ce_n[2],slow,0.00,0.157,0.157,phy_ce_n[1],fast,3.765,0.079,20a5c20
phy_ce_n,output,clk,func,u_chan1,4.00,3.889,0.111,phy_ce_n[2],slow,0.00,0.142,0.142,phy_ce_n[1],fast,3.845,0.126,20a5c20
phy_ce_n,output,clk,func,u_chan2,4.00,3.900,0.100,phy_ce_n[2],slow,0.00,0.145,0.145,phy_ce_n[1],fast,3.914,0.172,20a5c20
phy_ce_n,output,clk,func,u_chan3,4.00,3.861,0.139,phy_ce_n[2],slow,0.00,0.131,0.131,phy_ce_n[1],fast,3.925,0.179,20a5c20
phy_cle,output,clk,func,u_chan0,4.00,3.917,0.083,phy_cle,slow,0.00,0.157,0.157,phy_cle,fast,3.772,0.080,20a5c20
phy_cle,output,clk,func,u_chan1,4.00,3.883,0.117,phy_cle,slow,0.00,0.142,0.142,phy_cle,fast,3.852,0.127,20a5c20
phy_cle,output,clk,func,u_chan2,4.00,3.894,0.106,phy_cle,slow,0.00,0.145,0.145,phy_cle,fast,3.921,0.173,20a5c20
phy_cle,output,clk,func,u_chan3,4.00,3.855,0.145,phy_cle,slow,0.00,0.131,0.131,phy_cle,fast,3.932,0.180,20a5c20
phy_ddr,output,clk,func,u_chan0,4.00,3.915,0.085,phy_ddr,slow,0.00,0.157,0.157,phy_ddr,fast,3.761,0.079,20a5c20
phy_ddr,output,clk,func,u_chan1,4.00,3.881,0.119,phy_ddr,slow,0.00,0.142,0.142,phy_ddr,fast,3.841,0.126,20a5c20
phy_ddr,output,clk,func,u_chan2,4.00,3.892,0.108,phy_ddr,slow,0.00,0.145,0.145,phy_ddr,fast,3.910,0.172,20a5c20
phy_ddr,output,clk,func,u_chan3,4.00,3.853,0.147,phy_ddr,slow,0.00,0.131,0.131,phy_ddr,fast,3.921,0.179,20a5c20
phy_din,input,clk,func,u_chan0,4.40,4.033,0.367,phy_din[7],slow,-0.10,-0.087,0.013,phy_din[6],slow,4.285,0.071,20a5c20
phy_din,input,clk,func,u_chan1,4.40,4.067,0.333,phy_din[7],slow,-0.10,-0.053,0.047,phy_din[6],slow,4.206,0.024,20a5c20
phy_din,input,clk,func,u_chan2,4.40,4.056,0.344,phy_din[7],slow,-0.10,-0.064,0.036,phy_din[6],slow,4.137,-0.042,20a5c20
phy_din,input,clk,func,u_chan3,4.40,4.095,0.305,phy_din[7],slow,-0.10,-0.025,0.075,phy_din[6],slow,4.125,-0.053,20a5c20
phy_din_valid,input,clk,func,u_chan0,4.40,4.029,0.371,phy_din_valid,slow,-0.10,-0.087,0.013,phy_din_valid,slow,4.281,0.071,20a5c20
phy_din_valid,input,clk,func,u_chan1,4.40,4.063,0.337,phy_din_valid,slow,-0.10,-0.052,0.048,phy_din_valid,slow,4.201,0.024,20a5c20
phy_din_valid,input,clk,func,u_chan2,4.40,4.052,0.348,phy_din_valid,slow,-0.10,-0.064,0.036,phy_din_valid,slow,4.132,-0.042,20a5c20
phy_din_valid,input,clk,func,u_chan3,4.40,4.091,0.309,phy_din_valid,slow,-0.10,-0.025,0.075,phy_din_valid,slow,4.121,-0.053,20a5c20
phy_dout,output,clk,func,u_chan0,4.00,3.921,0.079,phy_dout[4],slow,0.00,0.157,0.157,phy_dout[7],fast,3.766,0.079,20a5c20
phy_dout,output,clk,func,u_chan1,4.00,3.887,0.113,phy_dout[4],slow,0.00,0.142,0.142,phy_dout[7],fast,3.847,0.126,20a5c20
phy_dout,output,clk,func,u_chan2,4.00,3.899,0.101,phy_dout[4],slow,0.00,0.145,0.145,phy_dout[7],fast,3.915,0.172,20a5c20
phy_dout,output,clk,func,u_chan3,4.00,3.859,0.141,phy_dout[4],slow,0.00,0.131,0.131,phy_dout[7],fast,3.926,0.179,20a5c20
phy_dout_valid,output,clk,func,u_chan0,4.00,3.915,0.085,phy_dout_valid,slow,0.00,0.157,0.157,phy_dout_valid,fast,3.762,0.079,20a5c20
phy_dout_valid,output,clk,func,u_chan1,4.00,3.881,0.119,phy_dout_valid,slow,0.00,0.142,0.142,phy_dout_valid,fast,3.841,0.126,20a5c20
phy_dout_valid,output,clk,func,u_chan2,4.00,3.892,0.108,phy_dout_valid,slow,0.00,0.145,0.145,phy_dout_valid,fast,3.911,0.172,20a5c20
phy_dout_valid,output,clk,func,u_chan3,4.00,3.853,0.147,phy_dout_valid,slow,0.00,0.131,0.131,phy_dout_valid,fast,3.922,0.179,20a5c20
phy_rb_n,input,clk,func,u_chan0,4.40,4.031,0.369,phy_rb_n[2],slow,-0.10,-0.086,0.014,phy_rb_n[3],slow,4.283,0.071,20a5c20
phy_rb_n,input,clk,func,u_chan1,4.40,4.066,0.334,phy_rb_n[0],slow,-0.10,-0.052,0.048,phy_rb_n[3],slow,4.204,0.024,20a5c20
phy_rb_n,input,clk,func,u_chan2,4.40,4.054,0.346,phy_rb_n[0],slow,-0.10,-0.064,0.036,phy_rb_n[1],slow,4.135,-0.042,20a5c20
phy_rb_n,input,clk,func,u_chan3,4.40,4.093,0.307,phy_rb_n[0],slow,-0.10,-0.024,0.076,phy_rb_n[3],slow,4.123,-0.052,20a5c20
phy_rd_req,output,clk,func,u_chan0,4.00,3.918,0.082,phy_rd_req,slow,0.00,0.157,0.157,phy_rd_req,fast,3.763,0.079,20a5c20
phy_rd_req,output,clk,func,u_chan1,4.00,3.884,0.116,phy_rd_req,slow,0.00,0.142,0.142,phy_rd_req,fast,3.843,0.126,20a5c20
phy_rd_req,output,clk,func,u_chan2,4.00,3.895,0.105,phy_rd_req,slow,0.00,0.145,0.145,phy_rd_req,fast,3.912,0.172,20a5c20
phy_rd_req,output,clk,func,u_chan3,4.00,3.856,0.144,phy_rd_req,slow,0.00,0.131,0.131,phy_rd_req,fast,3.923,0.179,20a5c20
phy_wr_n,output,clk,func,u_chan0,4.00,3.921,0.079,phy_wr_n,slow,0.00,0.158,0.158,phy_wr_n,fast,3.765,0.079,20a5c20
phy_wr_n,output,clk,func,u_chan1,4.00,3.887,0.113,phy_wr_n,slow,0.00,0.143,0.143,phy_wr_n,fast,3.845,0.126,20a5c20
phy_wr_n,output,clk,func,u_chan2,4.00,3.898,0.102,phy_wr_n,slow,0.00,0.146,0.146,phy_wr_n,fast,3.914,0.172,20a5c20
phy_wr_n,output,clk,func,u_chan3,4.00,3.859,0.141,phy_wr_n,slow,0.00,0.132,0.132,phy_wr_n,fast,3.925,0.179,20a5c20
rd_credit,input,clk,func,u_chan0,4.25,0.431,3.819,rd_credit,slow,0.00,0.049,0.049,rd_credit,fast,0.814,0.218,20a5c20
rd_credit,input,clk,func,u_chan1,4.25,0.731,3.519,rd_credit,slow,0.00,0.154,0.154,rd_credit,fast,0.818,0.191,20a5c20
rd_credit,input,clk,func,u_chan2,4.25,0.318,3.932,rd_credit,slow,0.00,-0.011,-0.011,rd_credit,slow,0.996,0.284,20a5c20
rd_credit,input,clk,func,u_chan3,4.25,0.370,3.880,rd_credit,slow,0.00,0.029,0.029,rd_credit,fast,1.839,0.571,20a5c20
rd_data,output,clk,func,u_chan0,4.25,0.362,3.888,rd_data[20],slow,-0.40,0.076,0.476,rd_data[60],fast,1.553,0.052,20a5c20
rd_data,output,clk,func,u_chan1,4.25,0.353,3.897,rd_data[30],slow,-0.40,0.009,0.409,rd_data[11],fast,0.212,-0.052,20a5c20
rd_data,output,clk,func,u_chan2,4.25,0.796,3.454,rd_data[16],slow,-0.40,0.054,0.454,rd_data[59],fast,0.059,-0.042,20a5c20
rd_data,output,clk,func,u_chan3,4.25,0.466,3.784,rd_data[39],slow,-0.40,0.119,0.519,rd_data[20],fast,1.246,-0.126,20a5c20
rd_header,output,clk,func,u_chan0,4.25,0.348,3.902,rd_header,slow,-0.40,0.078,0.478,rd_header,fast,1.079,0.267,20a5c20
rd_header,output,clk,func,u_chan1,4.25,0.350,3.900,rd_header,slow,-0.40,0.071,0.471,rd_header,fast,0.204,-0.047,20a5c20
rd_header,output,clk,func,u_chan2,4.25,0.321,3.929,rd_header,slow,-0.40,0.067,0.467,rd_header,fast,0.049,-0.037,20a5c20
rd_header,output,clk,func,u_chan3,4.25,0.453,3.797,rd_header,slow,-0.40,0.124,0.524,rd_header,fast,0.438,-0.125,20a5c20
rd_last,output,clk,func,u_chan0,4.25,,,,,-0.4,,,,,,,20a5c20
rd_last,output,clk,func,u_chan1,4.25,,,,,-0.4,,,,,,,20a5c20
rd_last,output,clk,func,u_chan2,4.25,,,,,-0.4,,,,,,,20a5c20
rd_last,output,clk,func,u_chan3,4.25,,,,,-0.4,,,,,,,20a5c20
rd_valid,output,clk,func,u_chan0,4.25,0.978,3.272,rd_valid,slow,-0.40,0.159,0.559,rd_valid,fast,1.770,0.118,20a5c20
rd_valid,output,clk,func,u_chan1,4.25,0.880,3.370,rd_valid,slow,-0.40,0.152,0.552,rd_valid,fast,0.658,-0.085,20a5c20
rd_valid,output,clk,func,u_chan2,4.25,0.847,3.403,rd_valid,slow,-0.40,0.103,0.503,rd_valid,fast,0.940,0.069,20a5c20
rd_valid,output,clk,func,u_chan3,4.25,0.992,3.258,rd_valid,slow,-0.40,0.122,0.522,rd_valid,fast,1.068,0.040,20a5c20
ring_in_data,input,ring_clk,func,u_chan0,16.00,1.009,14.991,ring_in_data[1],slow,0.00,0.206,0.206,ring_in_data[3],fast,1.266,0.138,20a5c20
ring_in_data,input,ring_clk,func,u_chan1,16.00,2.421,13.579,ring_in_data[3],slow,0.00,0.567,0.567,ring_in_data[1],fast,2.345,0.589,20a5c20
ring_in_data,input,ring_clk,func,u_chan2,16.00,2.718,13.282,ring_in_data[4],slow,0.00,0.618,0.618,ring_in_data[1],fast,2.157,0.479,20a5c20
ring_in_data,input,ring_clk,func,u_chan3,16.00,2.472,13.528,ring_in_data[1],slow,0.00,0.600,0.600,ring_in_data[3],fast,2.001,0.444,20a5c20
ring_in_valid,input,ring_clk,func,u_chan0,16.00,0.698,15.302,ring_in_valid,slow,0.00,0.201,0.201,ring_in_valid,fast,0.618,0.156,20a5c20
ring_in_valid,input,ring_clk,func,u_chan1,16.00,2.251,13.749,ring_in_valid,slow,0.00,0.568,0.568,ring_in_valid,fast,2.320,0.634,20a5c20
ring_in_valid,input,ring_clk,func,u_chan2,16.00,2.428,13.572,ring_in_valid,slow,0.00,0.617,0.617,ring_in_valid,fast,2.060,0.533,20a5c20
ring_in_valid,input,ring_clk,func,u_chan3,16.00,2.331,13.669,ring_in_valid,slow,0.00,0.607,0.607,ring_in_valid,fast,1.809,0.441,20a5c20
ring_out_data,output,ring_clk,func,u_chan0,16.00,3.862,12.138,ring_out_data[7],slow,0.00,0.714,0.714,ring_out_data[1],fast,4.474,0.799,20a5c20
ring_out_data,output,ring_clk,func,u_chan1,16.00,4.168,11.832,ring_out_data[0],slow,0.00,0.764,0.764,ring_out_data[1],fast,4.362,0.704,20a5c20
ring_out_data,output,ring_clk,func,u_chan2,16.00,3.946,12.054,ring_out_data[0],slow,0.00,0.739,0.739,ring_out_data[5],fast,4.054,0.664,20a5c20
ring_out_data,output,ring_clk,func,u_chan3,16.00,2.365,13.635,ring_out_data[6],slow,0.00,0.604,0.604,ring_out_data[3],fast,4.841,1.288,20a5c20
ring_out_valid,output,ring_clk,func,u_chan0,16.00,6.243,9.757,ring_out_valid,slow,0.00,0.877,0.877,ring_out_valid,fast,6.614,0.948,20a5c20
ring_out_valid,output,ring_clk,func,u_chan1,16.00,6.535,9.465,ring_out_valid,slow,0.00,0.927,0.927,ring_out_valid,fast,6.485,0.845,20a5c20
ring_out_valid,output,ring_clk,func,u_chan2,16.00,6.340,9.660,ring_out_valid,slow,0.00,0.912,0.912,ring_out_valid,fast,6.132,0.762,20a5c20
ring_out_valid,output,ring_clk,func,u_chan3,16.00,2.062,13.938,ring_out_valid,slow,0.00,0.651,0.651,ring_out_valid,fast,4.982,1.427,20a5c20
scan_en,input,clk,shift,u_chan0,4.25,5.470,-1.220,scan_en,slow,-0.40,0.397,0.797,scan_en,fast,,,20a5c20
scan_en,input,clk,shift,u_chan1,4.25,5.298,-1.048,scan_en,slow,-0.40,0.249,0.649,scan_en,fast,,,20a5c20
scan_en,input,clk,shift,u_chan2,4.25,6.129,-1.879,scan_en,slow,-0.40,0.489,0.889,scan_en,fast,,,20a5c20
scan_en,input,clk,shift,u_chan3,4.25,5.610,-1.360,scan_en,slow,-0.40,0.466,0.866,scan_en,fast,,,20a5c20
scan_in,input,clk ring_clk,shift,u_chan0,6.00,5.044,0.956,scan_in[3],slow,-0.40,0.062,0.462,scan_in[2],fast,1.617,0.138,20a5c20
scan_in,input,clk ring_clk,shift,u_chan1,6.00,4.825,1.175,scan_in[2],slow,-0.40,0.067,0.467,scan_in[2],fast,1.620,0.196,20a5c20
scan_in,input,clk ring_clk,shift,u_chan2,6.00,4.859,1.141,scan_in[3],slow,-0.40,0.084,0.484,scan_in[3],fast,4.835,0.105,20a5c20
scan_in,input,clk ring_clk,shift,u_chan3,6.00,5.181,0.819,scan_in[2],slow,-0.40,0.214,0.614,scan_in[0],fast,2.727,0.237,20a5c20
scan_out,output,clk ring_clk,shift,u_chan0,6.00,3.692,2.308,scan_out[3],slow,-0.40,0.029,0.429,scan_out[0],fast,5.595,0.424,20a5c20
scan_out,output,clk ring_clk,shift,u_chan1,6.00,1.008,4.992,scan_out[3],slow,-0.40,0.069,0.469,scan_out[0],fast,1.555,-0.345,20a5c20
scan_out,output,clk ring_clk,shift,u_chan2,6.00,3.726,2.274,scan_out[3],slow,-0.40,0.061,0.461,scan_out[0],fast,5.247,-0.043,20a5c20
scan_out,output,clk ring_clk,shift,u_chan3,6.00,5.257,0.743,scan_out[3],slow,-0.40,0.117,0.517,scan_out[1],fast,5.785,0.082,20a5c20
wr_data,input,clk,func,u_chan0,4.25,0.610,3.640,wr_data[0],slow,0.00,0.045,0.045,wr_data[18],fast,1.085,0.222,20a5c20
wr_data,input,clk,func,u_chan1,4.25,0.529,3.721,wr_data[32],slow,0.00,0.052,0.052,wr_data[36],fast,1.326,0.252,20a5c20
wr_data,input,clk,func,u_chan2,4.25,0.505,3.745,wr_data[41],slow,0.00,0.064,0.064,wr_data[18],fast,1.156,0.212,20a5c20
wr_data,input,clk,func,u_chan3,4.25,0.570,3.680,wr_data[63],slow,0.00,-0.042,-0.042,wr_data[41],slow,0.742,0.051,20a5c20
wr_req_buffer,output,clk,func,u_chan0,4.25,0.438,3.812,wr_req_buffer[19],slow,-0.40,0.126,0.526,wr_req_buffer[17],fast,0.037,-0.060,20a5c20
wr_req_buffer,output,clk,func,u_chan1,4.25,0.466,3.784,wr_req_buffer[18],slow,-0.40,0.064,0.464,wr_req_buffer[19],fast,-0.098,-0.311,20a5c20
wr_req_buffer,output,clk,func,u_chan2,4.25,0.978,3.272,wr_req_buffer[19],slow,-0.40,0.260,0.660,wr_req_buffer[14],fast,-0.013,-0.248,20a5c20
wr_req_buffer,output,clk,func,u_chan3,4.25,0.152,4.098,wr_req_buffer[18],slow,-0.40,-0.121,0.279,wr_req_buffer[5],slow,0.903,0.101,20a5c20
wr_req_valid,output,clk,func,u_chan0,4.25,0.750,3.500,wr_req_valid,slow,-0.40,0.130,0.530,wr_req_valid,fast,0.877,0.021,20a5c20
wr_req_valid,output,clk,func,u_chan1,4.25,0.860,3.390,wr_req_valid,slow,-0.40,0.093,0.493,wr_req_valid,fast,0.305,-0.174,20a5c20
wr_req_valid,output,clk,func,u_chan2,4.25,1.276,2.974,wr_req_valid,slow,-0.40,0.315,0.715,wr_req_valid,fast,0.831,0.033,20a5c20
wr_req_valid,output,clk,func,u_chan3,4.25,1.438,2.812,wr_req_valid,slow,-0.40,0.340,0.740,wr_req_valid,fast,1.134,0.191,20a5c20
wr_valid,input,clk,func,u_chan0,4.25,0.356,3.894,wr_valid,slow,0.00,0.023,0.023,wr_valid,slow,0.903,0.239,20a5c20
wr_valid,input,clk,func,u_chan1,4.25,0.672,3.578,wr_valid,slow,0.00,0.119,0.119,wr_valid,fast,1.370,0.387,20a5c20
wr_valid,input,clk,func,u_chan2,4.25,0.290,3.960,wr_valid,slow,0.00,-0.036,-0.036,wr_valid,slow,0.962,0.274,20a5c20
wr_valid,input,clk,func,u_chan3,4.25,0.459,3.791,wr_valid,slow,0.00,0.058,0.058,wr_valid,fast,0.665,0.126,20a5c20
