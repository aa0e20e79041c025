port,direction,clock,mode,instance,budget_max_ns,flat_max_ns,setup_margin_ns,setup_bit,setup_corner,budget_min_ns,flat_min_ns,hold_margin_ns,hold_bit,hold_corner,before_max_ns,before_min_ns,run
cmd_credit_die,output,clk,func,u_chan0,4.25,1.245,3.005,cmd_credit_die[1],slow,-0.40,0.330,0.730,cmd_credit_die[0],fast,0.991,0.127,0ee7df3
cmd_credit_die,output,clk,func,u_chan1,4.25,0.437,3.813,cmd_credit_die[0],slow,-0.40,0.125,0.525,cmd_credit_die[1],fast,0.556,-0.048,0ee7df3
cmd_credit_die,output,clk,func,u_chan2,4.25,0.421,3.829,cmd_credit_die[0],slow,-0.40,0.098,0.498,cmd_credit_die[1],fast,1.130,0.166,0ee7df3
cmd_credit_die,output,clk,func,u_chan3,4.25,0.472,3.778,cmd_credit_die[1],slow,-0.40,0.139,0.539,cmd_credit_die[1],fast,0.447,-0.033,0ee7df3
cmd_credit_valid,output,clk,func,u_chan0,4.25,1.252,2.998,cmd_credit_valid,slow,-0.40,0.352,0.752,cmd_credit_valid,fast,1.012,0.134,0ee7df3
cmd_credit_valid,output,clk,func,u_chan1,4.25,0.432,3.818,cmd_credit_valid,slow,-0.40,0.122,0.522,cmd_credit_valid,fast,0.267,-0.217,0ee7df3
cmd_credit_valid,output,clk,func,u_chan2,4.25,0.402,3.848,cmd_credit_valid,slow,-0.40,0.098,0.498,cmd_credit_valid,fast,1.033,0.145,0ee7df3
cmd_credit_valid,output,clk,func,u_chan3,4.25,0.475,3.775,cmd_credit_valid,slow,-0.40,0.140,0.540,cmd_credit_valid,fast,0.449,-0.033,0ee7df3
cmd_data,input,clk,func,u_chan0,4.25,0.696,3.554,cmd_data[2],slow,0.00,0.025,0.025,cmd_data[26],fast,0.962,0.148,0ee7df3
cmd_data,input,clk,func,u_chan1,4.25,0.506,3.744,cmd_data[36],slow,0.00,0.046,0.046,cmd_data[58],fast,0.814,0.148,0ee7df3
cmd_data,input,clk,func,u_chan2,4.25,0.608,3.642,cmd_data[31],slow,0.00,0.086,0.086,cmd_data[0],fast,0.717,0.113,0ee7df3
cmd_data,input,clk,func,u_chan3,4.25,0.714,3.536,cmd_data[59],slow,0.00,0.052,0.052,cmd_data[35],fast,1.561,0.214,0ee7df3
cmd_valid,input,clk,func,u_chan0,4.25,0.548,3.702,cmd_valid,slow,0.00,0.113,0.113,cmd_valid,fast,0.877,0.226,0ee7df3
cmd_valid,input,clk,func,u_chan1,4.25,0.471,3.779,cmd_valid,slow,0.00,0.063,0.063,cmd_valid,fast,0.877,0.207,0ee7df3
cmd_valid,input,clk,func,u_chan2,4.25,0.453,3.797,cmd_valid,slow,0.00,0.059,0.059,cmd_valid,fast,0.827,0.193,0ee7df3
cmd_valid,input,clk,func,u_chan3,4.25,0.395,3.855,cmd_valid,slow,0.00,0.037,0.037,cmd_valid,fast,0.795,0.145,0ee7df3
cpl_credit,input,clk,func,u_chan0,4.25,0.429,3.821,cpl_credit,slow,0.00,0.065,0.065,cpl_credit,fast,1.002,0.241,0ee7df3
cpl_credit,input,clk,func,u_chan1,4.25,0.522,3.728,cpl_credit,slow,0.00,0.086,0.086,cpl_credit,fast,1.097,0.309,0ee7df3
cpl_credit,input,clk,func,u_chan2,4.25,0.549,3.701,cpl_credit,slow,0.00,0.080,0.080,cpl_credit,fast,1.380,0.375,0ee7df3
cpl_credit,input,clk,func,u_chan3,4.25,0.679,3.571,cpl_credit,slow,0.00,0.109,0.109,cpl_credit,fast,1.030,0.197,0ee7df3
cpl_data,output,clk,func,u_chan0,4.25,0.396,3.854,cpl_data[21],slow,-0.40,0.128,0.528,cpl_data[26],fast,1.196,0.185,0ee7df3
cpl_data,output,clk,func,u_chan1,4.25,1.302,2.948,cpl_data[2],slow,-0.40,0.226,0.626,cpl_data[9],fast,0.068,-0.034,0ee7df3
cpl_data,output,clk,func,u_chan2,4.25,1.279,2.971,cpl_data[16],slow,-0.40,0.225,0.625,cpl_data[31],fast,0.692,-0.038,0ee7df3
cpl_data,output,clk,func,u_chan3,4.25,0.393,3.857,cpl_data[9],slow,-0.40,0.106,0.506,cpl_data[28],fast,0.659,-0.156,0ee7df3
cpl_valid,output,clk,func,u_chan0,4.25,0.755,3.495,cpl_valid,slow,-0.40,0.124,0.524,cpl_valid,fast,1.446,0.115,0ee7df3
cpl_valid,output,clk,func,u_chan1,4.25,1.605,2.645,cpl_valid,slow,-0.40,0.363,0.763,cpl_valid,fast,0.909,0.058,0ee7df3
cpl_valid,output,clk,func,u_chan2,4.25,1.357,2.893,cpl_valid,slow,-0.40,0.296,0.696,cpl_valid,fast,1.555,0.211,0ee7df3
cpl_valid,output,clk,func,u_chan3,4.25,0.753,3.497,cpl_valid,slow,-0.40,0.143,0.543,cpl_valid,fast,0.437,-0.039,0ee7df3
phy_ale,output,clk,func,u_chan0,4.00,3.935,0.065,phy_ale,slow,0.00,0.168,0.168,phy_ale,fast,3.763,0.079,0ee7df3
phy_ale,output,clk,func,u_chan1,4.00,3.904,0.096,phy_ale,slow,0.00,0.154,0.154,phy_ale,fast,3.843,0.126,0ee7df3
phy_ale,output,clk,func,u_chan2,4.00,3.852,0.148,phy_ale,slow,0.00,0.119,0.119,phy_ale,fast,3.912,0.172,0ee7df3
phy_ale,output,clk,func,u_chan3,4.00,3.842,0.158,phy_ale,slow,0.00,0.116,0.116,phy_ale,fast,3.923,0.179,0ee7df3
phy_ce_n,output,clk,func,u_chan0,4.00,3.940,0.060,phy_ce_n[1],slow,0.00,0.168,0.168,phy_ce_n[3],fast,3.765,0.079,0ee7df3
phy_ce_n,output,clk,func,u_chan1,4.00,3.909,0.091,phy_ce_n[1],slow,0.00,0.154,0.154,phy_ce_n[3],fast,3.845,0.126,0ee7df3
phy_ce_n,output,clk,func,u_chan2,4.00,3.857,0.143,phy_ce_n[1],slow,0.00,0.119,0.119,phy_ce_n[3],fast,3.914,0.172,0ee7df3
phy_ce_n,output,clk,func,u_chan3,4.00,3.847,0.153,phy_ce_n[1],slow,0.00,0.116,0.116,phy_ce_n[3],fast,3.925,0.179,0ee7df3
phy_cle,output,clk,func,u_chan0,4.00,3.937,0.063,phy_cle,slow,0.00,0.169,0.169,phy_cle,fast,3.772,0.080,0ee7df3
phy_cle,output,clk,func,u_chan1,4.00,3.906,0.094,phy_cle,slow,0.00,0.155,0.155,phy_cle,fast,3.852,0.127,0ee7df3
phy_cle,output,clk,func,u_chan2,4.00,3.854,0.146,phy_cle,slow,0.00,0.120,0.120,phy_cle,fast,3.921,0.173,0ee7df3
phy_cle,output,clk,func,u_chan3,4.00,3.844,0.156,phy_cle,slow,0.00,0.117,0.117,phy_cle,fast,3.932,0.180,0ee7df3
phy_ddr,output,clk,func,u_chan0,4.00,3.932,0.068,phy_ddr,slow,0.00,0.168,0.168,phy_ddr,fast,3.761,0.079,0ee7df3
phy_ddr,output,clk,func,u_chan1,4.00,3.901,0.099,phy_ddr,slow,0.00,0.154,0.154,phy_ddr,fast,3.841,0.126,0ee7df3
phy_ddr,output,clk,func,u_chan2,4.00,3.849,0.151,phy_ddr,slow,0.00,0.119,0.119,phy_ddr,fast,3.910,0.172,0ee7df3
phy_ddr,output,clk,func,u_chan3,4.00,3.839,0.161,phy_ddr,slow,0.00,0.116,0.116,phy_ddr,fast,3.921,0.179,0ee7df3
phy_din,input,clk,func,u_chan0,4.40,4.016,0.384,phy_din[7],slow,-0.10,-0.098,0.002,phy_din[6],slow,4.285,0.071,0ee7df3
phy_din,input,clk,func,u_chan1,4.40,4.048,0.352,phy_din[7],slow,-0.10,-0.067,0.033,phy_din[6],slow,4.206,0.024,0ee7df3
phy_din,input,clk,func,u_chan2,4.40,4.100,0.300,phy_din[7],slow,-0.10,-0.015,0.085,phy_din[6],slow,4.137,-0.042,0ee7df3
phy_din,input,clk,func,u_chan3,4.40,4.109,0.291,phy_din[7],slow,-0.10,-0.006,0.094,phy_din[6],slow,4.125,-0.053,0ee7df3
phy_din_valid,input,clk,func,u_chan0,4.40,4.012,0.388,phy_din_valid,slow,-0.10,-0.098,0.002,phy_din_valid,slow,4.281,0.071,0ee7df3
phy_din_valid,input,clk,func,u_chan1,4.40,4.044,0.356,phy_din_valid,slow,-0.10,-0.067,0.033,phy_din_valid,slow,4.201,0.024,0ee7df3
phy_din_valid,input,clk,func,u_chan2,4.40,4.095,0.305,phy_din_valid,slow,-0.10,-0.015,0.085,phy_din_valid,slow,4.132,-0.042,0ee7df3
phy_din_valid,input,clk,func,u_chan3,4.40,4.105,0.295,phy_din_valid,slow,-0.10,-0.005,0.095,phy_din_valid,slow,4.121,-0.053,0ee7df3
phy_dout,output,clk,func,u_chan0,4.00,3.939,0.061,phy_dout[4],slow,0.00,0.168,0.168,phy_dout[5],fast,3.766,0.079,0ee7df3
phy_dout,output,clk,func,u_chan1,4.00,3.909,0.091,phy_dout[4],slow,0.00,0.154,0.154,phy_dout[5],fast,3.847,0.126,0ee7df3
phy_dout,output,clk,func,u_chan2,4.00,3.857,0.143,phy_dout[4],slow,0.00,0.119,0.119,phy_dout[5],fast,3.915,0.172,0ee7df3
phy_dout,output,clk,func,u_chan3,4.00,3.847,0.153,phy_dout[4],slow,0.00,0.116,0.116,phy_dout[5],fast,3.926,0.179,0ee7df3
phy_dout_valid,output,clk,func,u_chan0,4.00,3.932,0.068,phy_dout_valid,slow,0.00,0.168,0.168,phy_dout_valid,fast,3.762,0.079,0ee7df3
phy_dout_valid,output,clk,func,u_chan1,4.00,3.901,0.099,phy_dout_valid,slow,0.00,0.154,0.154,phy_dout_valid,fast,3.841,0.126,0ee7df3
phy_dout_valid,output,clk,func,u_chan2,4.00,3.849,0.151,phy_dout_valid,slow,0.00,0.119,0.119,phy_dout_valid,fast,3.911,0.172,0ee7df3
phy_dout_valid,output,clk,func,u_chan3,4.00,3.839,0.161,phy_dout_valid,slow,0.00,0.116,0.116,phy_dout_valid,fast,3.922,0.179,0ee7df3
phy_rb_n,input,clk,func,u_chan0,4.40,4.014,0.386,phy_rb_n[2],slow,-0.10,-0.097,0.003,phy_rb_n[3],slow,4.283,0.071,0ee7df3
phy_rb_n,input,clk,func,u_chan1,4.40,4.046,0.354,phy_rb_n[0],slow,-0.10,-0.066,0.034,phy_rb_n[3],slow,4.204,0.024,0ee7df3
phy_rb_n,input,clk,func,u_chan2,4.40,4.098,0.302,phy_rb_n[0],slow,-0.10,-0.015,0.085,phy_rb_n[1],slow,4.135,-0.042,0ee7df3
phy_rb_n,input,clk,func,u_chan3,4.40,4.108,0.292,phy_rb_n[0],slow,-0.10,-0.005,0.095,phy_rb_n[3],slow,4.123,-0.052,0ee7df3
phy_rd_req,output,clk,func,u_chan0,4.00,3.931,0.069,phy_rd_req,slow,0.00,0.168,0.168,phy_rd_req,fast,3.763,0.079,0ee7df3
phy_rd_req,output,clk,func,u_chan1,4.00,3.900,0.100,phy_rd_req,slow,0.00,0.154,0.154,phy_rd_req,fast,3.843,0.126,0ee7df3
phy_rd_req,output,clk,func,u_chan2,4.00,3.848,0.152,phy_rd_req,slow,0.00,0.119,0.119,phy_rd_req,fast,3.912,0.172,0ee7df3
phy_rd_req,output,clk,func,u_chan3,4.00,3.838,0.162,phy_rd_req,slow,0.00,0.116,0.116,phy_rd_req,fast,3.923,0.179,0ee7df3
phy_wr_n,output,clk,func,u_chan0,4.00,3.933,0.067,phy_wr_n,slow,0.00,0.168,0.168,phy_wr_n,fast,3.765,0.079,0ee7df3
phy_wr_n,output,clk,func,u_chan1,4.00,3.902,0.098,phy_wr_n,slow,0.00,0.154,0.154,phy_wr_n,fast,3.845,0.126,0ee7df3
phy_wr_n,output,clk,func,u_chan2,4.00,3.850,0.150,phy_wr_n,slow,0.00,0.119,0.119,phy_wr_n,fast,3.914,0.172,0ee7df3
phy_wr_n,output,clk,func,u_chan3,4.00,3.840,0.160,phy_wr_n,slow,0.00,0.116,0.116,phy_wr_n,fast,3.925,0.179,0ee7df3
rd_credit,input,clk,func,u_chan0,4.25,0.564,3.686,rd_credit,slow,0.00,0.093,0.093,rd_credit,fast,0.814,0.218,0ee7df3
rd_credit,input,clk,func,u_chan1,4.25,0.726,3.524,rd_credit,slow,0.00,0.155,0.155,rd_credit,fast,0.818,0.191,0ee7df3
rd_credit,input,clk,func,u_chan2,4.25,0.349,3.901,rd_credit,slow,0.00,0.026,0.026,rd_credit,fast,0.996,0.284,0ee7df3
rd_credit,input,clk,func,u_chan3,4.25,0.386,3.864,rd_credit,slow,0.00,0.041,0.041,rd_credit,fast,1.839,0.571,0ee7df3
rd_data,output,clk,func,u_chan0,4.25,0.346,3.904,rd_data[21],slow,-0.40,0.064,0.464,rd_data[63],fast,1.553,0.052,0ee7df3
rd_data,output,clk,func,u_chan1,4.25,0.548,3.702,rd_data[48],slow,-0.40,-0.017,0.383,rd_data[11],fast,0.212,-0.052,0ee7df3
rd_data,output,clk,func,u_chan2,4.25,0.840,3.410,rd_data[11],slow,-0.40,0.053,0.453,rd_data[57],fast,0.059,-0.042,0ee7df3
rd_data,output,clk,func,u_chan3,4.25,0.458,3.792,rd_data[39],slow,-0.40,0.061,0.461,rd_data[15],fast,1.246,-0.126,0ee7df3
rd_header,output,clk,func,u_chan0,4.25,0.334,3.916,rd_header,slow,-0.40,0.071,0.471,rd_header,fast,1.079,0.267,0ee7df3
rd_header,output,clk,func,u_chan1,4.25,0.313,3.937,rd_header,slow,-0.40,0.043,0.443,rd_header,fast,0.204,-0.047,0ee7df3
rd_header,output,clk,func,u_chan2,4.25,0.329,3.921,rd_header,slow,-0.40,0.063,0.463,rd_header,fast,0.049,-0.037,0ee7df3
rd_header,output,clk,func,u_chan3,4.25,0.448,3.802,rd_header,slow,-0.40,0.124,0.524,rd_header,fast,0.438,-0.125,0ee7df3
rd_last,output,clk,func,u_chan0,4.25,,,,,-0.4,,,,,,,0ee7df3
rd_last,output,clk,func,u_chan1,4.25,,,,,-0.4,,,,,,,0ee7df3
rd_last,output,clk,func,u_chan2,4.25,,,,,-0.4,,,,,,,0ee7df3
rd_last,output,clk,func,u_chan3,4.25,,,,,-0.4,,,,,,,0ee7df3
rd_valid,output,clk,func,u_chan0,4.25,0.959,3.291,rd_valid,slow,-0.40,0.101,0.501,rd_valid,fast,1.770,0.118,0ee7df3
rd_valid,output,clk,func,u_chan1,4.25,0.849,3.401,rd_valid,slow,-0.40,0.102,0.502,rd_valid,fast,0.658,-0.085,0ee7df3
rd_valid,output,clk,func,u_chan2,4.25,0.854,3.396,rd_valid,slow,-0.40,0.191,0.591,rd_valid,fast,0.940,0.069,0ee7df3
rd_valid,output,clk,func,u_chan3,4.25,0.985,3.265,rd_valid,slow,-0.40,0.121,0.521,rd_valid,fast,1.068,0.040,0ee7df3
ring_in_data,input,ring_clk,func,u_chan0,16.00,1.032,14.968,ring_in_data[2],slow,0.00,0.214,0.214,ring_in_data[3],fast,1.266,0.138,0ee7df3
ring_in_data,input,ring_clk,func,u_chan1,16.00,2.238,13.762,ring_in_data[6],slow,0.00,0.520,0.520,ring_in_data[5],fast,2.345,0.589,0ee7df3
ring_in_data,input,ring_clk,func,u_chan2,16.00,2.429,13.571,ring_in_data[1],slow,0.00,0.607,0.607,ring_in_data[0],fast,2.157,0.479,0ee7df3
ring_in_data,input,ring_clk,func,u_chan3,16.00,2.257,13.743,ring_in_data[2],slow,0.00,0.525,0.525,ring_in_data[5],fast,2.001,0.444,0ee7df3
ring_in_valid,input,ring_clk,func,u_chan0,16.00,0.728,15.272,ring_in_valid,slow,0.00,0.212,0.212,ring_in_valid,fast,0.618,0.156,0ee7df3
ring_in_valid,input,ring_clk,func,u_chan1,16.00,2.367,13.633,ring_in_valid,slow,0.00,0.594,0.594,ring_in_valid,fast,2.320,0.634,0ee7df3
ring_in_valid,input,ring_clk,func,u_chan2,16.00,2.632,13.368,ring_in_valid,slow,0.00,0.673,0.673,ring_in_valid,fast,2.060,0.533,0ee7df3
ring_in_valid,input,ring_clk,func,u_chan3,16.00,2.404,13.596,ring_in_valid,slow,0.00,0.619,0.619,ring_in_valid,fast,1.809,0.441,0ee7df3
ring_out_data,output,ring_clk,func,u_chan0,16.00,4.683,11.317,ring_out_data[1],slow,0.00,0.705,0.705,ring_out_data[0],fast,4.474,0.799,0ee7df3
ring_out_data,output,ring_clk,func,u_chan1,16.00,5.028,10.972,ring_out_data[1],slow,0.00,0.788,0.788,ring_out_data[0],fast,4.362,0.704,0ee7df3
ring_out_data,output,ring_clk,func,u_chan2,16.00,4.737,11.263,ring_out_data[1],slow,0.00,0.721,0.721,ring_out_data[0],fast,4.054,0.664,0ee7df3
ring_out_data,output,ring_clk,func,u_chan3,16.00,2.571,13.429,ring_out_data[5],slow,0.00,0.659,0.659,ring_out_data[1],fast,4.841,1.288,0ee7df3
ring_out_valid,output,ring_clk,func,u_chan0,16.00,6.178,9.822,ring_out_valid,slow,0.00,0.925,0.925,ring_out_valid,fast,6.614,0.948,0ee7df3
ring_out_valid,output,ring_clk,func,u_chan1,16.00,6.569,9.431,ring_out_valid,slow,0.00,1.009,1.009,ring_out_valid,fast,6.485,0.845,0ee7df3
ring_out_valid,output,ring_clk,func,u_chan2,16.00,6.243,9.757,ring_out_valid,slow,0.00,0.948,0.948,ring_out_valid,fast,6.132,0.762,0ee7df3
ring_out_valid,output,ring_clk,func,u_chan3,16.00,2.133,13.867,ring_out_valid,slow,0.00,0.692,0.692,ring_out_valid,fast,4.982,1.427,0ee7df3
scan_en,input,clk,shift,u_chan0,4.25,6.176,-1.926,scan_en,slow,-0.40,0.649,1.049,scan_en,fast,,,0ee7df3
scan_en,input,clk,shift,u_chan1,4.25,6.362,-2.112,scan_en,slow,-0.40,0.614,1.014,scan_en,fast,,,0ee7df3
scan_en,input,clk,shift,u_chan2,4.25,6.597,-2.347,scan_en,slow,-0.40,0.705,1.105,scan_en,fast,,,0ee7df3
scan_en,input,clk,shift,u_chan3,4.25,6.367,-2.117,scan_en,slow,-0.40,0.761,1.161,scan_en,fast,,,0ee7df3
scan_in,input,clk ring_clk,shift,u_chan0,6.00,5.151,0.849,scan_in[3],slow,-0.40,0.065,0.465,scan_in[2],fast,1.617,0.138,0ee7df3
scan_in,input,clk ring_clk,shift,u_chan1,6.00,4.817,1.183,scan_in[2],slow,-0.40,0.061,0.461,scan_in[2],fast,1.620,0.196,0ee7df3
scan_in,input,clk ring_clk,shift,u_chan2,6.00,4.945,1.055,scan_in[3],slow,-0.40,0.103,0.503,scan_in[3],fast,4.835,0.105,0ee7df3
scan_in,input,clk ring_clk,shift,u_chan3,6.00,5.147,0.853,scan_in[2],slow,-0.40,0.179,0.579,scan_in[0],fast,2.727,0.237,0ee7df3
scan_out,output,clk ring_clk,shift,u_chan0,6.00,3.755,2.245,scan_out[3],slow,-0.40,0.042,0.442,scan_out[0],fast,5.595,0.424,0ee7df3
scan_out,output,clk ring_clk,shift,u_chan1,6.00,1.086,4.914,scan_out[3],slow,-0.40,0.040,0.440,scan_out[0],fast,1.555,-0.345,0ee7df3
scan_out,output,clk ring_clk,shift,u_chan2,6.00,3.726,2.274,scan_out[3],slow,-0.40,0.059,0.459,scan_out[0],fast,5.247,-0.043,0ee7df3
scan_out,output,clk ring_clk,shift,u_chan3,6.00,5.301,0.699,scan_out[3],slow,-0.40,0.101,0.501,scan_out[1],fast,5.785,0.082,0ee7df3
wr_data,input,clk,func,u_chan0,4.25,0.686,3.564,wr_data[0],slow,0.00,0.055,0.055,wr_data[36],fast,1.085,0.222,0ee7df3
wr_data,input,clk,func,u_chan1,4.25,0.538,3.712,wr_data[32],slow,0.00,0.068,0.068,wr_data[36],fast,1.326,0.252,0ee7df3
wr_data,input,clk,func,u_chan2,4.25,0.472,3.778,wr_data[41],slow,0.00,0.056,0.056,wr_data[44],fast,1.156,0.212,0ee7df3
wr_data,input,clk,func,u_chan3,4.25,0.658,3.592,wr_data[63],slow,0.00,0.043,0.043,wr_data[41],fast,0.742,0.051,0ee7df3
wr_req_buffer,output,clk,func,u_chan0,4.25,0.419,3.831,wr_req_buffer[16],slow,-0.40,0.117,0.517,wr_req_buffer[19],fast,0.037,-0.060,0ee7df3
wr_req_buffer,output,clk,func,u_chan1,4.25,0.447,3.803,wr_req_buffer[0],slow,-0.40,0.054,0.454,wr_req_buffer[19],fast,-0.098,-0.311,0ee7df3
wr_req_buffer,output,clk,func,u_chan2,4.25,0.973,3.277,wr_req_buffer[2],slow,-0.40,0.247,0.647,wr_req_buffer[0],fast,-0.013,-0.248,0ee7df3
wr_req_buffer,output,clk,func,u_chan3,4.25,0.165,4.085,wr_req_buffer[15],slow,-0.40,-0.153,0.247,wr_req_buffer[5],slow,0.903,0.101,0ee7df3
wr_req_valid,output,clk,func,u_chan0,4.25,0.731,3.519,wr_req_valid,slow,-0.40,0.131,0.531,wr_req_valid,fast,0.877,0.021,0ee7df3
wr_req_valid,output,clk,func,u_chan1,4.25,0.843,3.407,wr_req_valid,slow,-0.40,0.092,0.492,wr_req_valid,fast,0.305,-0.174,0ee7df3
wr_req_valid,output,clk,func,u_chan2,4.25,1.338,2.912,wr_req_valid,slow,-0.40,0.325,0.725,wr_req_valid,fast,0.831,0.033,0ee7df3
wr_req_valid,output,clk,func,u_chan3,4.25,1.445,2.805,wr_req_valid,slow,-0.40,0.342,0.742,wr_req_valid,fast,1.134,0.191,0ee7df3
wr_valid,input,clk,func,u_chan0,4.25,0.473,3.777,wr_valid,slow,0.00,0.063,0.063,wr_valid,fast,0.903,0.239,0ee7df3
wr_valid,input,clk,func,u_chan1,4.25,0.710,3.540,wr_valid,slow,0.00,0.128,0.128,wr_valid,fast,1.370,0.387,0ee7df3
wr_valid,input,clk,func,u_chan2,4.25,0.319,3.931,wr_valid,slow,0.00,0.000,0.000,wr_valid,slow,0.962,0.274,0ee7df3
wr_valid,input,clk,func,u_chan3,4.25,0.478,3.772,wr_valid,slow,0.00,0.072,0.072,wr_valid,fast,0.665,0.126,0ee7df3
