port,direction,clock,mode,instance,budget_max_ns,flat_max_ns,setup_margin_ns,setup_bit,setup_corner,budget_min_ns,flat_min_ns,hold_margin_ns,hold_bit,hold_corner,before_max_ns,before_min_ns,run
cmd_credit_die,output,clk,func,u_chan0,4.25,1.228,3.022,cmd_credit_die[0],slow,-0.40,0.345,0.745,cmd_credit_die[1],fast,0.991,0.127,3987844
cmd_credit_die,output,clk,func,u_chan1,4.25,0.454,3.796,cmd_credit_die[0],slow,-0.40,0.131,0.531,cmd_credit_die[1],fast,0.556,-0.048,3987844
cmd_credit_die,output,clk,func,u_chan2,4.25,0.432,3.818,cmd_credit_die[0],slow,-0.40,0.100,0.500,cmd_credit_die[1],fast,1.130,0.166,3987844
cmd_credit_die,output,clk,func,u_chan3,4.25,0.476,3.774,cmd_credit_die[1],slow,-0.40,0.144,0.544,cmd_credit_die[1],fast,0.447,-0.033,3987844
cmd_credit_valid,output,clk,func,u_chan0,4.25,1.204,3.046,cmd_credit_valid,slow,-0.40,0.339,0.739,cmd_credit_valid,fast,1.012,0.134,3987844
cmd_credit_valid,output,clk,func,u_chan1,4.25,0.452,3.798,cmd_credit_valid,slow,-0.40,0.130,0.530,cmd_credit_valid,fast,0.267,-0.217,3987844
cmd_credit_valid,output,clk,func,u_chan2,4.25,0.407,3.843,cmd_credit_valid,slow,-0.40,0.100,0.500,cmd_credit_valid,fast,1.033,0.145,3987844
cmd_credit_valid,output,clk,func,u_chan3,4.25,0.486,3.764,cmd_credit_valid,slow,-0.40,0.149,0.549,cmd_credit_valid,fast,0.449,-0.033,3987844
cmd_data,input,clk,func,u_chan0,4.25,0.748,3.502,cmd_data[4],slow,0.00,0.038,0.038,cmd_data[26],fast,0.962,0.148,3987844
cmd_data,input,clk,func,u_chan1,4.25,0.541,3.709,cmd_data[23],slow,0.00,0.057,0.057,cmd_data[58],fast,0.814,0.148,3987844
cmd_data,input,clk,func,u_chan2,4.25,0.584,3.666,cmd_data[31],slow,0.00,0.085,0.085,cmd_data[0],fast,0.717,0.113,3987844
cmd_data,input,clk,func,u_chan3,4.25,0.719,3.531,cmd_data[59],slow,0.00,0.045,0.045,cmd_data[35],fast,1.561,0.214,3987844
cmd_valid,input,clk,func,u_chan0,4.25,0.597,3.653,cmd_valid,slow,0.00,0.116,0.116,cmd_valid,fast,0.877,0.226,3987844
cmd_valid,input,clk,func,u_chan1,4.25,0.419,3.831,cmd_valid,slow,0.00,0.044,0.044,cmd_valid,fast,0.877,0.207,3987844
cmd_valid,input,clk,func,u_chan2,4.25,0.341,3.909,cmd_valid,slow,0.00,0.016,0.016,cmd_valid,slow,0.827,0.193,3987844
cmd_valid,input,clk,func,u_chan3,4.25,0.385,3.865,cmd_valid,slow,0.00,0.029,0.029,cmd_valid,fast,0.795,0.145,3987844
cpl_credit,input,clk,func,u_chan0,4.25,0.432,3.818,cpl_credit,slow,0.00,0.061,0.061,cpl_credit,fast,1.002,0.241,3987844
cpl_credit,input,clk,func,u_chan1,4.25,0.484,3.766,cpl_credit,slow,0.00,0.074,0.074,cpl_credit,fast,1.097,0.309,3987844
cpl_credit,input,clk,func,u_chan2,4.25,0.455,3.795,cpl_credit,slow,0.00,0.051,0.051,cpl_credit,fast,1.380,0.375,3987844
cpl_credit,input,clk,func,u_chan3,4.25,0.634,3.616,cpl_credit,slow,0.00,0.094,0.094,cpl_credit,fast,1.030,0.197,3987844
cpl_data,output,clk,func,u_chan0,4.25,0.393,3.857,cpl_data[17],slow,-0.40,0.113,0.513,cpl_data[26],fast,1.196,0.185,3987844
cpl_data,output,clk,func,u_chan1,4.25,1.316,2.934,cpl_data[10],slow,-0.40,0.243,0.643,cpl_data[20],fast,0.068,-0.034,3987844
cpl_data,output,clk,func,u_chan2,4.25,1.246,3.004,cpl_data[29],slow,-0.40,0.186,0.586,cpl_data[17],fast,0.692,-0.038,3987844
cpl_data,output,clk,func,u_chan3,4.25,0.393,3.857,cpl_data[9],slow,-0.40,0.111,0.511,cpl_data[28],fast,0.659,-0.156,3987844
cpl_valid,output,clk,func,u_chan0,4.25,0.751,3.499,cpl_valid,slow,-0.40,0.141,0.541,cpl_valid,fast,1.446,0.115,3987844
cpl_valid,output,clk,func,u_chan1,4.25,1.502,2.748,cpl_valid,slow,-0.40,0.330,0.730,cpl_valid,fast,0.909,0.058,3987844
cpl_valid,output,clk,func,u_chan2,4.25,1.263,2.987,cpl_valid,slow,-0.40,0.283,0.683,cpl_valid,fast,1.555,0.211,3987844
cpl_valid,output,clk,func,u_chan3,4.25,0.754,3.496,cpl_valid,slow,-0.40,0.148,0.548,cpl_valid,fast,0.437,-0.039,3987844
phy_ale,output,clk,func,u_chan0,4.00,3.908,0.092,phy_ale,slow,0.00,0.156,0.156,phy_ale,fast,3.763,0.079,3987844
phy_ale,output,clk,func,u_chan1,4.00,3.887,0.113,phy_ale,slow,0.00,0.141,0.141,phy_ale,fast,3.843,0.126,3987844
phy_ale,output,clk,func,u_chan2,4.00,3.894,0.106,phy_ale,slow,0.00,0.139,0.139,phy_ale,fast,3.912,0.172,3987844
phy_ale,output,clk,func,u_chan3,4.00,3.861,0.139,phy_ale,slow,0.00,0.130,0.130,phy_ale,fast,3.923,0.179,3987844
phy_ce_n,output,clk,func,u_chan0,4.00,3.914,0.086,phy_ce_n[3],slow,0.00,0.156,0.156,phy_ce_n[2],fast,3.765,0.079,3987844
phy_ce_n,output,clk,func,u_chan1,4.00,3.893,0.107,phy_ce_n[3],slow,0.00,0.141,0.141,phy_ce_n[2],fast,3.845,0.126,3987844
phy_ce_n,output,clk,func,u_chan2,4.00,3.900,0.100,phy_ce_n[3],slow,0.00,0.139,0.139,phy_ce_n[2],fast,3.914,0.172,3987844
phy_ce_n,output,clk,func,u_chan3,4.00,3.867,0.133,phy_ce_n[3],slow,0.00,0.130,0.130,phy_ce_n[2],fast,3.925,0.179,3987844
phy_cle,output,clk,func,u_chan0,4.00,3.908,0.092,phy_cle,slow,0.00,0.156,0.156,phy_cle,fast,3.772,0.080,3987844
phy_cle,output,clk,func,u_chan1,4.00,3.887,0.113,phy_cle,slow,0.00,0.141,0.141,phy_cle,fast,3.852,0.127,3987844
phy_cle,output,clk,func,u_chan2,4.00,3.894,0.106,phy_cle,slow,0.00,0.139,0.139,phy_cle,fast,3.921,0.173,3987844
phy_cle,output,clk,func,u_chan3,4.00,3.861,0.139,phy_cle,slow,0.00,0.130,0.130,phy_cle,fast,3.932,0.180,3987844
phy_ddr,output,clk,func,u_chan0,4.00,3.903,0.097,phy_ddr,slow,0.00,0.156,0.156,phy_ddr,fast,3.761,0.079,3987844
phy_ddr,output,clk,func,u_chan1,4.00,3.882,0.118,phy_ddr,slow,0.00,0.141,0.141,phy_ddr,fast,3.841,0.126,3987844
phy_ddr,output,clk,func,u_chan2,4.00,3.889,0.111,phy_ddr,slow,0.00,0.139,0.139,phy_ddr,fast,3.910,0.172,3987844
phy_ddr,output,clk,func,u_chan3,4.00,3.856,0.144,phy_ddr,slow,0.00,0.130,0.130,phy_ddr,fast,3.921,0.179,3987844
phy_din,input,clk,func,u_chan0,4.40,4.044,0.356,phy_din[7],slow,-0.10,-0.074,0.026,phy_din[6],slow,4.285,0.071,3987844
phy_din,input,clk,func,u_chan1,4.40,4.065,0.335,phy_din[7],slow,-0.10,-0.053,0.047,phy_din[6],slow,4.206,0.024,3987844
phy_din,input,clk,func,u_chan2,4.40,4.058,0.342,phy_din[7],slow,-0.10,-0.060,0.040,phy_din[6],slow,4.137,-0.042,3987844
phy_din,input,clk,func,u_chan3,4.40,4.091,0.309,phy_din[7],slow,-0.10,-0.028,0.072,phy_din[6],slow,4.125,-0.053,3987844
phy_din_valid,input,clk,func,u_chan0,4.40,4.039,0.361,phy_din_valid,slow,-0.10,-0.074,0.026,phy_din_valid,slow,4.281,0.071,3987844
phy_din_valid,input,clk,func,u_chan1,4.40,4.061,0.339,phy_din_valid,slow,-0.10,-0.053,0.047,phy_din_valid,slow,4.201,0.024,3987844
phy_din_valid,input,clk,func,u_chan2,4.40,4.053,0.347,phy_din_valid,slow,-0.10,-0.060,0.040,phy_din_valid,slow,4.132,-0.042,3987844
phy_din_valid,input,clk,func,u_chan3,4.40,4.086,0.314,phy_din_valid,slow,-0.10,-0.027,0.073,phy_din_valid,slow,4.121,-0.053,3987844
phy_dout,output,clk,func,u_chan0,4.00,3.910,0.090,phy_dout[3],slow,0.00,0.156,0.156,phy_dout[7],fast,3.766,0.079,3987844
phy_dout,output,clk,func,u_chan1,4.00,3.889,0.111,phy_dout[3],slow,0.00,0.141,0.141,phy_dout[7],fast,3.847,0.126,3987844
phy_dout,output,clk,func,u_chan2,4.00,3.897,0.103,phy_dout[3],slow,0.00,0.139,0.139,phy_dout[7],fast,3.915,0.172,3987844
phy_dout,output,clk,func,u_chan3,4.00,3.863,0.137,phy_dout[3],slow,0.00,0.130,0.130,phy_dout[7],fast,3.926,0.179,3987844
phy_dout_valid,output,clk,func,u_chan0,4.00,3.907,0.093,phy_dout_valid,slow,0.00,0.156,0.156,phy_dout_valid,fast,3.762,0.079,3987844
phy_dout_valid,output,clk,func,u_chan1,4.00,3.886,0.114,phy_dout_valid,slow,0.00,0.141,0.141,phy_dout_valid,fast,3.841,0.126,3987844
phy_dout_valid,output,clk,func,u_chan2,4.00,3.893,0.107,phy_dout_valid,slow,0.00,0.139,0.139,phy_dout_valid,fast,3.911,0.172,3987844
phy_dout_valid,output,clk,func,u_chan3,4.00,3.860,0.140,phy_dout_valid,slow,0.00,0.130,0.130,phy_dout_valid,fast,3.922,0.179,3987844
phy_rb_n,input,clk,func,u_chan0,4.40,4.042,0.358,phy_rb_n[2],slow,-0.10,-0.073,0.027,phy_rb_n[3],slow,4.283,0.071,3987844
phy_rb_n,input,clk,func,u_chan1,4.40,4.063,0.337,phy_rb_n[0],slow,-0.10,-0.052,0.048,phy_rb_n[3],slow,4.204,0.024,3987844
phy_rb_n,input,clk,func,u_chan2,4.40,4.056,0.344,phy_rb_n[0],slow,-0.10,-0.060,0.040,phy_rb_n[1],slow,4.135,-0.042,3987844
phy_rb_n,input,clk,func,u_chan3,4.40,4.089,0.311,phy_rb_n[0],slow,-0.10,-0.026,0.074,phy_rb_n[3],slow,4.123,-0.052,3987844
phy_rd_req,output,clk,func,u_chan0,4.00,3.909,0.091,phy_rd_req,slow,0.00,0.156,0.156,phy_rd_req,fast,3.763,0.079,3987844
phy_rd_req,output,clk,func,u_chan1,4.00,3.888,0.112,phy_rd_req,slow,0.00,0.141,0.141,phy_rd_req,fast,3.843,0.126,3987844
phy_rd_req,output,clk,func,u_chan2,4.00,3.895,0.105,phy_rd_req,slow,0.00,0.139,0.139,phy_rd_req,fast,3.912,0.172,3987844
phy_rd_req,output,clk,func,u_chan3,4.00,3.862,0.138,phy_rd_req,slow,0.00,0.130,0.130,phy_rd_req,fast,3.923,0.179,3987844
phy_wr_n,output,clk,func,u_chan0,4.00,3.910,0.090,phy_wr_n,slow,0.00,0.157,0.157,phy_wr_n,fast,3.765,0.079,3987844
phy_wr_n,output,clk,func,u_chan1,4.00,3.889,0.111,phy_wr_n,slow,0.00,0.142,0.142,phy_wr_n,fast,3.845,0.126,3987844
phy_wr_n,output,clk,func,u_chan2,4.00,3.896,0.104,phy_wr_n,slow,0.00,0.140,0.140,phy_wr_n,fast,3.914,0.172,3987844
phy_wr_n,output,clk,func,u_chan3,4.00,3.863,0.137,phy_wr_n,slow,0.00,0.131,0.131,phy_wr_n,fast,3.925,0.179,3987844
rd_credit,input,clk,func,u_chan0,4.25,0.443,3.807,rd_credit,slow,0.00,0.066,0.066,rd_credit,fast,0.814,0.218,3987844
rd_credit,input,clk,func,u_chan1,4.25,0.742,3.508,rd_credit,slow,0.00,0.157,0.157,rd_credit,fast,0.818,0.191,3987844
rd_credit,input,clk,func,u_chan2,4.25,0.344,3.906,rd_credit,slow,0.00,0.016,0.016,rd_credit,slow,0.996,0.284,3987844
rd_credit,input,clk,func,u_chan3,4.25,0.370,3.880,rd_credit,slow,0.00,0.032,0.032,rd_credit,fast,1.839,0.571,3987844
rd_data,output,clk,func,u_chan0,4.25,0.359,3.891,rd_data[21],slow,-0.40,0.072,0.472,rd_data[61],fast,1.553,0.052,3987844
rd_data,output,clk,func,u_chan1,4.25,0.612,3.638,rd_data[48],slow,-0.40,-0.009,0.391,rd_data[11],fast,0.212,-0.052,3987844
rd_data,output,clk,func,u_chan2,4.25,0.830,3.420,rd_data[21],slow,-0.40,0.050,0.450,rd_data[63],fast,0.059,-0.042,3987844
rd_data,output,clk,func,u_chan3,4.25,0.460,3.790,rd_data[39],slow,-0.40,0.063,0.463,rd_data[15],fast,1.246,-0.126,3987844
rd_header,output,clk,func,u_chan0,4.25,0.348,3.902,rd_header,slow,-0.40,0.081,0.481,rd_header,fast,1.079,0.267,3987844
rd_header,output,clk,func,u_chan1,4.25,0.332,3.918,rd_header,slow,-0.40,0.054,0.454,rd_header,fast,0.204,-0.047,3987844
rd_header,output,clk,func,u_chan2,4.25,0.326,3.924,rd_header,slow,-0.40,0.060,0.460,rd_header,fast,0.049,-0.037,3987844
rd_header,output,clk,func,u_chan3,4.25,0.447,3.803,rd_header,slow,-0.40,0.125,0.525,rd_header,fast,0.438,-0.125,3987844
rd_last,output,clk,func,u_chan0,4.25,,,,,-0.4,,,,,,,3987844
rd_last,output,clk,func,u_chan1,4.25,,,,,-0.4,,,,,,,3987844
rd_last,output,clk,func,u_chan2,4.25,,,,,-0.4,,,,,,,3987844
rd_last,output,clk,func,u_chan3,4.25,,,,,-0.4,,,,,,,3987844
rd_valid,output,clk,func,u_chan0,4.25,0.974,3.276,rd_valid,slow,-0.40,0.107,0.507,rd_valid,fast,1.770,0.118,3987844
rd_valid,output,clk,func,u_chan1,4.25,0.863,3.387,rd_valid,slow,-0.40,0.094,0.494,rd_valid,fast,0.658,-0.085,3987844
rd_valid,output,clk,func,u_chan2,4.25,0.853,3.397,rd_valid,slow,-0.40,0.101,0.501,rd_valid,fast,0.940,0.069,3987844
rd_valid,output,clk,func,u_chan3,4.25,0.986,3.264,rd_valid,slow,-0.40,0.132,0.532,rd_valid,fast,1.068,0.040,3987844
ring_in_data,input,ring_clk,func,u_chan0,16.00,1.092,14.908,ring_in_data[0],slow,0.00,0.243,0.243,ring_in_data[3],fast,1.266,0.138,3987844
ring_in_data,input,ring_clk,func,u_chan1,16.00,2.295,13.705,ring_in_data[5],slow,0.00,0.523,0.523,ring_in_data[3],fast,2.345,0.589,3987844
ring_in_data,input,ring_clk,func,u_chan2,16.00,2.430,13.570,ring_in_data[1],slow,0.00,0.544,0.544,ring_in_data[3],fast,2.157,0.479,3987844
ring_in_data,input,ring_clk,func,u_chan3,16.00,2.309,13.691,ring_in_data[2],slow,0.00,0.503,0.503,ring_in_data[3],fast,2.001,0.444,3987844
ring_in_valid,input,ring_clk,func,u_chan0,16.00,0.797,15.203,ring_in_valid,slow,0.00,0.232,0.232,ring_in_valid,fast,0.618,0.156,3987844
ring_in_valid,input,ring_clk,func,u_chan1,16.00,2.284,13.716,ring_in_valid,slow,0.00,0.582,0.582,ring_in_valid,fast,2.320,0.634,3987844
ring_in_valid,input,ring_clk,func,u_chan2,16.00,2.431,13.569,ring_in_valid,slow,0.00,0.607,0.607,ring_in_valid,fast,2.060,0.533,3987844
ring_in_valid,input,ring_clk,func,u_chan3,16.00,2.374,13.626,ring_in_valid,slow,0.00,0.615,0.615,ring_in_valid,fast,1.809,0.441,3987844
ring_out_data,output,ring_clk,func,u_chan0,16.00,4.127,11.873,ring_out_data[0],slow,0.00,0.744,0.744,ring_out_data[0],fast,4.474,0.799,3987844
ring_out_data,output,ring_clk,func,u_chan1,16.00,4.342,11.658,ring_out_data[0],slow,0.00,0.766,0.766,ring_out_data[0],fast,4.362,0.704,3987844
ring_out_data,output,ring_clk,func,u_chan2,16.00,4.248,11.752,ring_out_data[0],slow,0.00,0.741,0.741,ring_out_data[3],fast,4.054,0.664,3987844
ring_out_data,output,ring_clk,func,u_chan3,16.00,2.425,13.575,ring_out_data[7],slow,0.00,0.730,0.730,ring_out_data[3],fast,4.841,1.288,3987844
ring_out_valid,output,ring_clk,func,u_chan0,16.00,5.934,10.066,ring_out_valid,slow,0.00,0.904,0.904,ring_out_valid,fast,6.614,0.948,3987844
ring_out_valid,output,ring_clk,func,u_chan1,16.00,6.204,9.796,ring_out_valid,slow,0.00,0.934,0.934,ring_out_valid,fast,6.485,0.845,3987844
ring_out_valid,output,ring_clk,func,u_chan2,16.00,6.041,9.959,ring_out_valid,slow,0.00,0.936,0.936,ring_out_valid,fast,6.132,0.762,3987844
ring_out_valid,output,ring_clk,func,u_chan3,16.00,2.093,13.907,ring_out_valid,slow,0.00,0.666,0.666,ring_out_valid,fast,4.982,1.427,3987844
scan_en,input,clk,shift,u_chan0,4.25,5.308,-1.058,scan_en,slow,-0.40,0.301,0.701,scan_en,fast,,,3987844
scan_en,input,clk,shift,u_chan1,4.25,5.148,-0.898,scan_en,slow,-0.40,0.242,0.642,scan_en,fast,,,3987844
scan_en,input,clk,shift,u_chan2,4.25,5.127,-0.877,scan_en,slow,-0.40,0.239,0.639,scan_en,fast,,,3987844
scan_en,input,clk,shift,u_chan3,4.25,5.373,-1.123,scan_en,slow,-0.40,0.347,0.747,scan_en,fast,,,3987844
scan_in,input,clk ring_clk,shift,u_chan0,6.00,5.109,0.891,scan_in[3],slow,-0.40,0.063,0.463,scan_in[2],fast,1.617,0.138,3987844
scan_in,input,clk ring_clk,shift,u_chan1,6.00,4.874,1.126,scan_in[2],slow,-0.40,0.080,0.480,scan_in[2],fast,1.620,0.196,3987844
scan_in,input,clk ring_clk,shift,u_chan2,6.00,4.871,1.129,scan_in[3],slow,-0.40,0.085,0.485,scan_in[3],fast,4.835,0.105,3987844
scan_in,input,clk ring_clk,shift,u_chan3,6.00,5.134,0.866,scan_in[2],slow,-0.40,0.179,0.579,scan_in[0],fast,2.727,0.237,3987844
scan_out,output,clk ring_clk,shift,u_chan0,6.00,3.779,2.221,scan_out[3],slow,-0.40,0.020,0.420,scan_out[0],fast,5.595,0.424,3987844
scan_out,output,clk ring_clk,shift,u_chan1,6.00,1.153,4.847,scan_out[3],slow,-0.40,0.051,0.451,scan_out[0],fast,1.555,-0.345,3987844
scan_out,output,clk ring_clk,shift,u_chan2,6.00,3.668,2.332,scan_out[3],slow,-0.40,0.055,0.455,scan_out[0],fast,5.247,-0.043,3987844
scan_out,output,clk ring_clk,shift,u_chan3,6.00,5.324,0.676,scan_out[3],slow,-0.40,0.112,0.512,scan_out[1],fast,5.785,0.082,3987844
wr_data,input,clk,func,u_chan0,4.25,0.657,3.593,wr_data[0],slow,0.00,0.047,0.047,wr_data[34],fast,1.085,0.222,3987844
wr_data,input,clk,func,u_chan1,4.25,0.543,3.707,wr_data[51],slow,0.00,0.064,0.064,wr_data[36],fast,1.326,0.252,3987844
wr_data,input,clk,func,u_chan2,4.25,0.516,3.734,wr_data[29],slow,0.00,0.082,0.082,wr_data[23],fast,1.156,0.212,3987844
wr_data,input,clk,func,u_chan3,4.25,0.617,3.633,wr_data[63],slow,0.00,-0.029,-0.029,wr_data[41],slow,0.742,0.051,3987844
wr_req_buffer,output,clk,func,u_chan0,4.25,0.434,3.816,wr_req_buffer[3],slow,-0.40,0.127,0.527,wr_req_buffer[19],fast,0.037,-0.060,3987844
wr_req_buffer,output,clk,func,u_chan1,4.25,0.457,3.793,wr_req_buffer[2],slow,-0.40,0.052,0.452,wr_req_buffer[19],fast,-0.098,-0.311,3987844
wr_req_buffer,output,clk,func,u_chan2,4.25,0.990,3.260,wr_req_buffer[5],slow,-0.40,0.245,0.645,wr_req_buffer[8],fast,-0.013,-0.248,3987844
wr_req_buffer,output,clk,func,u_chan3,4.25,0.167,4.083,wr_req_buffer[15],slow,-0.40,-0.128,0.272,wr_req_buffer[4],slow,0.903,0.101,3987844
wr_req_valid,output,clk,func,u_chan0,4.25,0.754,3.496,wr_req_valid,slow,-0.40,0.140,0.540,wr_req_valid,fast,0.877,0.021,3987844
wr_req_valid,output,clk,func,u_chan1,4.25,0.861,3.389,wr_req_valid,slow,-0.40,0.095,0.495,wr_req_valid,fast,0.305,-0.174,3987844
wr_req_valid,output,clk,func,u_chan2,4.25,1.315,2.935,wr_req_valid,slow,-0.40,0.303,0.703,wr_req_valid,fast,0.831,0.033,3987844
wr_req_valid,output,clk,func,u_chan3,4.25,1.445,2.805,wr_req_valid,slow,-0.40,0.338,0.738,wr_req_valid,fast,1.134,0.191,3987844
wr_valid,input,clk,func,u_chan0,4.25,0.368,3.882,wr_valid,slow,0.00,0.037,0.037,wr_valid,slow,0.903,0.239,3987844
wr_valid,input,clk,func,u_chan1,4.25,0.627,3.623,wr_valid,slow,0.00,0.113,0.113,wr_valid,fast,1.370,0.387,3987844
wr_valid,input,clk,func,u_chan2,4.25,0.317,3.933,wr_valid,slow,0.00,-0.009,-0.009,wr_valid,slow,0.962,0.274,3987844
wr_valid,input,clk,func,u_chan3,4.25,0.464,3.786,wr_valid,slow,0.00,0.063,0.063,wr_valid,fast,0.665,0.126,3987844
