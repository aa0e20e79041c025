port,direction,clock,mode,instance,budget_max_ns,flat_max_ns,setup_margin_ns,setup_bit,setup_corner,budget_min_ns,flat_min_ns,hold_margin_ns,hold_bit,hold_corner,before_max_ns,before_min_ns,run
cmd_credit_die,output,clk,func,u_chan0,4.25,1.354,2.896,cmd_credit_die[1],slow,-0.40,0.393,0.793,cmd_credit_die[0],fast,0.991,0.127,a208061
cmd_credit_die,output,clk,func,u_chan1,4.25,0.444,3.806,cmd_credit_die[0],slow,-0.40,0.128,0.528,cmd_credit_die[1],fast,0.556,-0.048,a208061
cmd_credit_die,output,clk,func,u_chan2,4.25,0.428,3.822,cmd_credit_die[0],slow,-0.40,0.092,0.492,cmd_credit_die[1],fast,1.130,0.166,a208061
cmd_credit_die,output,clk,func,u_chan3,4.25,0.485,3.765,cmd_credit_die[1],slow,-0.40,0.151,0.551,cmd_credit_die[1],fast,0.447,-0.033,a208061
cmd_credit_valid,output,clk,func,u_chan0,4.25,1.291,2.959,cmd_credit_valid,slow,-0.40,0.387,0.787,cmd_credit_valid,fast,1.012,0.134,a208061
cmd_credit_valid,output,clk,func,u_chan1,4.25,0.442,3.808,cmd_credit_valid,slow,-0.40,0.127,0.527,cmd_credit_valid,fast,0.267,-0.217,a208061
cmd_credit_valid,output,clk,func,u_chan2,4.25,0.396,3.854,cmd_credit_valid,slow,-0.40,0.092,0.492,cmd_credit_valid,fast,1.033,0.145,a208061
cmd_credit_valid,output,clk,func,u_chan3,4.25,0.492,3.758,cmd_credit_valid,slow,-0.40,0.155,0.555,cmd_credit_valid,fast,0.449,-0.033,a208061
cmd_data,input,clk,func,u_chan0,4.25,0.772,3.478,cmd_data[4],slow,0.00,0.040,0.040,cmd_data[27],fast,0.962,0.148,a208061
cmd_data,input,clk,func,u_chan1,4.25,0.457,3.793,cmd_data[52],slow,0.00,0.024,0.024,cmd_data[58],fast,0.814,0.148,a208061
cmd_data,input,clk,func,u_chan2,4.25,0.594,3.656,cmd_data[31],slow,0.00,0.077,0.077,cmd_data[0],fast,0.717,0.113,a208061
cmd_data,input,clk,func,u_chan3,4.25,0.691,3.559,cmd_data[53],slow,0.00,0.037,0.037,cmd_data[35],fast,1.561,0.214,a208061
cmd_valid,input,clk,func,u_chan0,4.25,0.699,3.551,cmd_valid,slow,0.00,0.149,0.149,cmd_valid,fast,0.877,0.226,a208061
cmd_valid,input,clk,func,u_chan1,4.25,0.438,3.812,cmd_valid,slow,0.00,0.050,0.050,cmd_valid,fast,0.877,0.207,a208061
cmd_valid,input,clk,func,u_chan2,4.25,0.321,3.929,cmd_valid,slow,0.00,-0.005,-0.005,cmd_valid,slow,0.827,0.193,a208061
cmd_valid,input,clk,func,u_chan3,4.25,0.378,3.872,cmd_valid,slow,0.00,0.024,0.024,cmd_valid,fast,0.795,0.145,a208061
cpl_credit,input,clk,func,u_chan0,4.25,0.283,3.967,cpl_credit,slow,0.00,-0.042,-0.042,cpl_credit,slow,1.002,0.241,a208061
cpl_credit,input,clk,func,u_chan1,4.25,0.503,3.747,cpl_credit,slow,0.00,0.078,0.078,cpl_credit,fast,1.097,0.309,a208061
cpl_credit,input,clk,func,u_chan2,4.25,0.481,3.769,cpl_credit,slow,0.00,0.059,0.059,cpl_credit,fast,1.380,0.375,a208061
cpl_credit,input,clk,func,u_chan3,4.25,0.701,3.549,cpl_credit,slow,0.00,0.106,0.106,cpl_credit,fast,1.030,0.197,a208061
cpl_data,output,clk,func,u_chan0,4.25,0.392,3.858,cpl_data[5],slow,-0.40,0.112,0.512,cpl_data[31],fast,1.196,0.185,a208061
cpl_data,output,clk,func,u_chan1,4.25,1.342,2.908,cpl_data[10],slow,-0.40,0.256,0.656,cpl_data[21],fast,0.068,-0.034,a208061
cpl_data,output,clk,func,u_chan2,4.25,1.203,3.047,cpl_data[29],slow,-0.40,0.199,0.599,cpl_data[30],fast,0.692,-0.038,a208061
cpl_data,output,clk,func,u_chan3,4.25,0.392,3.858,cpl_data[9],slow,-0.40,0.115,0.515,cpl_data[28],fast,0.659,-0.156,a208061
cpl_valid,output,clk,func,u_chan0,4.25,0.750,3.500,cpl_valid,slow,-0.40,0.120,0.520,cpl_valid,fast,1.446,0.115,a208061
cpl_valid,output,clk,func,u_chan1,4.25,1.545,2.705,cpl_valid,slow,-0.40,0.349,0.749,cpl_valid,fast,0.909,0.058,a208061
cpl_valid,output,clk,func,u_chan2,4.25,1.314,2.936,cpl_valid,slow,-0.40,0.300,0.700,cpl_valid,fast,1.555,0.211,a208061
cpl_valid,output,clk,func,u_chan3,4.25,0.752,3.498,cpl_valid,slow,-0.40,0.154,0.554,cpl_valid,fast,0.437,-0.039,a208061
phy_ale,output,clk,func,u_chan0,4.00,3.905,0.095,phy_ale,slow,0.00,0.155,0.155,phy_ale,fast,3.763,0.079,a208061
phy_ale,output,clk,func,u_chan1,4.00,3.880,0.120,phy_ale,slow,0.00,0.141,0.141,phy_ale,fast,3.843,0.126,a208061
phy_ale,output,clk,func,u_chan2,4.00,3.898,0.102,phy_ale,slow,0.00,0.146,0.146,phy_ale,fast,3.912,0.172,a208061
phy_ale,output,clk,func,u_chan3,4.00,3.860,0.140,phy_ale,slow,0.00,0.135,0.135,phy_ale,fast,3.923,0.179,a208061
phy_ce_n,output,clk,func,u_chan0,4.00,3.913,0.087,phy_ce_n[2],slow,0.00,0.155,0.155,phy_ce_n[3],fast,3.765,0.079,a208061
phy_ce_n,output,clk,func,u_chan1,4.00,3.888,0.112,phy_ce_n[2],slow,0.00,0.141,0.141,phy_ce_n[3],fast,3.845,0.126,a208061
phy_ce_n,output,clk,func,u_chan2,4.00,3.906,0.094,phy_ce_n[2],slow,0.00,0.146,0.146,phy_ce_n[3],fast,3.914,0.172,a208061
phy_ce_n,output,clk,func,u_chan3,4.00,3.868,0.132,phy_ce_n[2],slow,0.00,0.135,0.135,phy_ce_n[3],fast,3.925,0.179,a208061
phy_cle,output,clk,func,u_chan0,4.00,3.907,0.093,phy_cle,slow,0.00,0.155,0.155,phy_cle,fast,3.772,0.080,a208061
phy_cle,output,clk,func,u_chan1,4.00,3.882,0.118,phy_cle,slow,0.00,0.141,0.141,phy_cle,fast,3.852,0.127,a208061
phy_cle,output,clk,func,u_chan2,4.00,3.900,0.100,phy_cle,slow,0.00,0.146,0.146,phy_cle,fast,3.921,0.173,a208061
phy_cle,output,clk,func,u_chan3,4.00,3.862,0.138,phy_cle,slow,0.00,0.135,0.135,phy_cle,fast,3.932,0.180,a208061
phy_ddr,output,clk,func,u_chan0,4.00,3.905,0.095,phy_ddr,slow,0.00,0.155,0.155,phy_ddr,fast,3.761,0.079,a208061
phy_ddr,output,clk,func,u_chan1,4.00,3.880,0.120,phy_ddr,slow,0.00,0.141,0.141,phy_ddr,fast,3.841,0.126,a208061
phy_ddr,output,clk,func,u_chan2,4.00,3.898,0.102,phy_ddr,slow,0.00,0.146,0.146,phy_ddr,fast,3.910,0.172,a208061
phy_ddr,output,clk,func,u_chan3,4.00,3.860,0.140,phy_ddr,slow,0.00,0.135,0.135,phy_ddr,fast,3.921,0.179,a208061
phy_din,input,clk,func,u_chan0,4.40,4.043,0.357,phy_din[7],slow,-0.10,-0.077,0.023,phy_din[4],slow,4.285,0.071,a208061
phy_din,input,clk,func,u_chan1,4.40,4.069,0.331,phy_din[7],slow,-0.10,-0.051,0.049,phy_din[6],slow,4.206,0.024,a208061
phy_din,input,clk,func,u_chan2,4.40,4.051,0.349,phy_din[7],slow,-0.10,-0.069,0.031,phy_din[6],slow,4.137,-0.042,a208061
phy_din,input,clk,func,u_chan3,4.40,4.088,0.312,phy_din[7],slow,-0.10,-0.032,0.068,phy_din[6],slow,4.125,-0.053,a208061
phy_din_valid,input,clk,func,u_chan0,4.40,4.039,0.361,phy_din_valid,slow,-0.10,-0.076,0.024,phy_din_valid,slow,4.281,0.071,a208061
phy_din_valid,input,clk,func,u_chan1,4.40,4.064,0.336,phy_din_valid,slow,-0.10,-0.051,0.049,phy_din_valid,slow,4.201,0.024,a208061
phy_din_valid,input,clk,func,u_chan2,4.40,4.046,0.354,phy_din_valid,slow,-0.10,-0.069,0.031,phy_din_valid,slow,4.132,-0.042,a208061
phy_din_valid,input,clk,func,u_chan3,4.40,4.084,0.316,phy_din_valid,slow,-0.10,-0.031,0.069,phy_din_valid,slow,4.121,-0.053,a208061
phy_dout,output,clk,func,u_chan0,4.00,3.910,0.090,phy_dout[4],slow,0.00,0.155,0.155,phy_dout[7],fast,3.766,0.079,a208061
phy_dout,output,clk,func,u_chan1,4.00,3.886,0.114,phy_dout[4],slow,0.00,0.141,0.141,phy_dout[7],fast,3.847,0.126,a208061
phy_dout,output,clk,func,u_chan2,4.00,3.904,0.096,phy_dout[4],slow,0.00,0.146,0.146,phy_dout[7],fast,3.915,0.172,a208061
phy_dout,output,clk,func,u_chan3,4.00,3.866,0.134,phy_dout[4],slow,0.00,0.135,0.135,phy_dout[7],fast,3.926,0.179,a208061
phy_dout_valid,output,clk,func,u_chan0,4.00,3.904,0.096,phy_dout_valid,slow,0.00,0.154,0.154,phy_dout_valid,fast,3.762,0.079,a208061
phy_dout_valid,output,clk,func,u_chan1,4.00,3.879,0.121,phy_dout_valid,slow,0.00,0.140,0.140,phy_dout_valid,fast,3.841,0.126,a208061
phy_dout_valid,output,clk,func,u_chan2,4.00,3.897,0.103,phy_dout_valid,slow,0.00,0.145,0.145,phy_dout_valid,fast,3.911,0.172,a208061
phy_dout_valid,output,clk,func,u_chan3,4.00,3.859,0.141,phy_dout_valid,slow,0.00,0.134,0.134,phy_dout_valid,fast,3.922,0.179,a208061
phy_rb_n,input,clk,func,u_chan0,4.40,4.041,0.359,phy_rb_n[2],slow,-0.10,-0.075,0.025,phy_rb_n[3],slow,4.283,0.071,a208061
phy_rb_n,input,clk,func,u_chan1,4.40,4.067,0.333,phy_rb_n[0],slow,-0.10,-0.051,0.049,phy_rb_n[3],slow,4.204,0.024,a208061
phy_rb_n,input,clk,func,u_chan2,4.40,4.049,0.351,phy_rb_n[0],slow,-0.10,-0.069,0.031,phy_rb_n[3],slow,4.135,-0.042,a208061
phy_rb_n,input,clk,func,u_chan3,4.40,4.087,0.313,phy_rb_n[0],slow,-0.10,-0.031,0.069,phy_rb_n[3],slow,4.123,-0.052,a208061
phy_rd_req,output,clk,func,u_chan0,4.00,3.908,0.092,phy_rd_req,slow,0.00,0.155,0.155,phy_rd_req,fast,3.763,0.079,a208061
phy_rd_req,output,clk,func,u_chan1,4.00,3.883,0.117,phy_rd_req,slow,0.00,0.141,0.141,phy_rd_req,fast,3.843,0.126,a208061
phy_rd_req,output,clk,func,u_chan2,4.00,3.901,0.099,phy_rd_req,slow,0.00,0.146,0.146,phy_rd_req,fast,3.912,0.172,a208061
phy_rd_req,output,clk,func,u_chan3,4.00,3.863,0.137,phy_rd_req,slow,0.00,0.135,0.135,phy_rd_req,fast,3.923,0.179,a208061
phy_wr_n,output,clk,func,u_chan0,4.00,3.911,0.089,phy_wr_n,slow,0.00,0.155,0.155,phy_wr_n,fast,3.765,0.079,a208061
phy_wr_n,output,clk,func,u_chan1,4.00,3.886,0.114,phy_wr_n,slow,0.00,0.141,0.141,phy_wr_n,fast,3.845,0.126,a208061
phy_wr_n,output,clk,func,u_chan2,4.00,3.904,0.096,phy_wr_n,slow,0.00,0.146,0.146,phy_wr_n,fast,3.914,0.172,a208061
phy_wr_n,output,clk,func,u_chan3,4.00,3.866,0.134,phy_wr_n,slow,0.00,0.135,0.135,phy_wr_n,fast,3.925,0.179,a208061
rd_credit,input,clk,func,u_chan0,4.25,0.433,3.817,rd_credit,slow,0.00,0.043,0.043,rd_credit,fast,0.814,0.218,a208061
rd_credit,input,clk,func,u_chan1,4.25,0.741,3.509,rd_credit,slow,0.00,0.156,0.156,rd_credit,fast,0.818,0.191,a208061
rd_credit,input,clk,func,u_chan2,4.25,0.335,3.915,rd_credit,slow,0.00,0.005,0.005,rd_credit,slow,0.996,0.284,a208061
rd_credit,input,clk,func,u_chan3,4.25,0.369,3.881,rd_credit,slow,0.00,0.028,0.028,rd_credit,fast,1.839,0.571,a208061
rd_data,output,clk,func,u_chan0,4.25,0.361,3.889,rd_data[62],slow,-0.40,0.081,0.481,rd_data[60],fast,1.553,0.052,a208061
rd_data,output,clk,func,u_chan1,4.25,0.348,3.902,rd_data[37],slow,-0.40,0.005,0.405,rd_data[11],fast,0.212,-0.052,a208061
rd_data,output,clk,func,u_chan2,4.25,0.761,3.489,rd_data[24],slow,-0.40,0.050,0.450,rd_data[63],fast,0.059,-0.042,a208061
rd_data,output,clk,func,u_chan3,4.25,0.465,3.785,rd_data[39],slow,-0.40,0.119,0.519,rd_data[20],fast,1.246,-0.126,a208061
rd_header,output,clk,func,u_chan0,4.25,0.346,3.904,rd_header,slow,-0.40,0.083,0.483,rd_header,fast,1.079,0.267,a208061
rd_header,output,clk,func,u_chan1,4.25,0.343,3.907,rd_header,slow,-0.40,0.064,0.464,rd_header,fast,0.204,-0.047,a208061
rd_header,output,clk,func,u_chan2,4.25,0.322,3.928,rd_header,slow,-0.40,0.063,0.463,rd_header,fast,0.049,-0.037,a208061
rd_header,output,clk,func,u_chan3,4.25,0.451,3.799,rd_header,slow,-0.40,0.123,0.523,rd_header,fast,0.438,-0.125,a208061
rd_last,output,clk,func,u_chan0,4.25,,,,,-0.4,,,,,,,a208061
rd_last,output,clk,func,u_chan1,4.25,,,,,-0.4,,,,,,,a208061
rd_last,output,clk,func,u_chan2,4.25,,,,,-0.4,,,,,,,a208061
rd_last,output,clk,func,u_chan3,4.25,,,,,-0.4,,,,,,,a208061
rd_valid,output,clk,func,u_chan0,4.25,0.977,3.273,rd_valid,slow,-0.40,0.165,0.565,rd_valid,fast,1.770,0.118,a208061
rd_valid,output,clk,func,u_chan1,4.25,0.878,3.372,rd_valid,slow,-0.40,0.150,0.550,rd_valid,fast,0.658,-0.085,a208061
rd_valid,output,clk,func,u_chan2,4.25,0.848,3.402,rd_valid,slow,-0.40,0.093,0.493,rd_valid,fast,0.940,0.069,a208061
rd_valid,output,clk,func,u_chan3,4.25,0.989,3.261,rd_valid,slow,-0.40,0.123,0.523,rd_valid,fast,1.068,0.040,a208061
ring_in_data,input,ring_clk,func,u_chan0,16.00,0.977,15.023,ring_in_data[0],slow,0.00,0.205,0.205,ring_in_data[3],fast,1.266,0.138,a208061
ring_in_data,input,ring_clk,func,u_chan1,16.00,2.548,13.452,ring_in_data[4],slow,0.00,0.563,0.563,ring_in_data[1],fast,2.345,0.589,a208061
ring_in_data,input,ring_clk,func,u_chan2,16.00,2.745,13.255,ring_in_data[4],slow,0.00,0.610,0.610,ring_in_data[2],fast,2.157,0.479,a208061
ring_in_data,input,ring_clk,func,u_chan3,16.00,2.527,13.473,ring_in_data[7],slow,0.00,0.602,0.602,ring_in_data[5],fast,2.001,0.444,a208061
ring_in_valid,input,ring_clk,func,u_chan0,16.00,0.701,15.299,ring_in_valid,slow,0.00,0.203,0.203,ring_in_valid,fast,0.618,0.156,a208061
ring_in_valid,input,ring_clk,func,u_chan1,16.00,2.275,13.725,ring_in_valid,slow,0.00,0.573,0.573,ring_in_valid,fast,2.320,0.634,a208061
ring_in_valid,input,ring_clk,func,u_chan2,16.00,2.427,13.573,ring_in_valid,slow,0.00,0.615,0.615,ring_in_valid,fast,2.060,0.533,a208061
ring_in_valid,input,ring_clk,func,u_chan3,16.00,2.425,13.575,ring_in_valid,slow,0.00,0.631,0.631,ring_in_valid,fast,1.809,0.441,a208061
ring_out_data,output,ring_clk,func,u_chan0,16.00,3.871,12.129,ring_out_data[7],slow,0.00,0.709,0.709,ring_out_data[1],fast,4.474,0.799,a208061
ring_out_data,output,ring_clk,func,u_chan1,16.00,4.212,11.788,ring_out_data[0],slow,0.00,0.760,0.760,ring_out_data[1],fast,4.362,0.704,a208061
ring_out_data,output,ring_clk,func,u_chan2,16.00,3.962,12.038,ring_out_data[7],slow,0.00,0.737,0.737,ring_out_data[5],fast,4.054,0.664,a208061
ring_out_data,output,ring_clk,func,u_chan3,16.00,2.377,13.623,ring_out_data[7],slow,0.00,0.604,0.604,ring_out_data[1],fast,4.841,1.288,a208061
ring_out_valid,output,ring_clk,func,u_chan0,16.00,6.274,9.726,ring_out_valid,slow,0.00,0.883,0.883,ring_out_valid,fast,6.614,0.948,a208061
ring_out_valid,output,ring_clk,func,u_chan1,16.00,6.524,9.476,ring_out_valid,slow,0.00,0.922,0.922,ring_out_valid,fast,6.485,0.845,a208061
ring_out_valid,output,ring_clk,func,u_chan2,16.00,6.427,9.573,ring_out_valid,slow,0.00,0.935,0.935,ring_out_valid,fast,6.132,0.762,a208061
ring_out_valid,output,ring_clk,func,u_chan3,16.00,2.082,13.918,ring_out_valid,slow,0.00,0.646,0.646,ring_out_valid,fast,4.982,1.427,a208061
scan_en,input,clk,shift,u_chan0,4.25,5.436,-1.186,scan_en,slow,-0.40,0.376,0.776,scan_en,fast,,,a208061
scan_en,input,clk,shift,u_chan1,4.25,5.322,-1.072,scan_en,slow,-0.40,0.256,0.656,scan_en,fast,,,a208061
scan_en,input,clk,shift,u_chan2,4.25,6.037,-1.787,scan_en,slow,-0.40,0.464,0.864,scan_en,fast,,,a208061
scan_en,input,clk,shift,u_chan3,4.25,5.586,-1.336,scan_en,slow,-0.40,0.456,0.856,scan_en,fast,,,a208061
scan_in,input,clk ring_clk,shift,u_chan0,6.00,5.042,0.958,scan_in[3],slow,-0.40,0.057,0.457,scan_in[2],fast,1.617,0.138,a208061
scan_in,input,clk ring_clk,shift,u_chan1,6.00,4.845,1.155,scan_in[2],slow,-0.40,0.074,0.474,scan_in[2],fast,1.620,0.196,a208061
scan_in,input,clk ring_clk,shift,u_chan2,6.00,4.869,1.131,scan_in[3],slow,-0.40,0.083,0.483,scan_in[3],fast,4.835,0.105,a208061
scan_in,input,clk ring_clk,shift,u_chan3,6.00,5.173,0.827,scan_in[2],slow,-0.40,0.206,0.606,scan_in[0],fast,2.727,0.237,a208061
scan_out,output,clk ring_clk,shift,u_chan0,6.00,3.705,2.295,scan_out[3],slow,-0.40,0.035,0.435,scan_out[0],fast,5.595,0.424,a208061
scan_out,output,clk ring_clk,shift,u_chan1,6.00,1.011,4.989,scan_out[3],slow,-0.40,0.062,0.462,scan_out[0],fast,1.555,-0.345,a208061
scan_out,output,clk ring_clk,shift,u_chan2,6.00,3.700,2.300,scan_out[3],slow,-0.40,0.057,0.457,scan_out[0],fast,5.247,-0.043,a208061
scan_out,output,clk ring_clk,shift,u_chan3,6.00,5.213,0.787,scan_out[3],slow,-0.40,0.117,0.517,scan_out[1],fast,5.785,0.082,a208061
wr_data,input,clk,func,u_chan0,4.25,0.644,3.606,wr_data[0],slow,0.00,0.040,0.040,wr_data[18],fast,1.085,0.222,a208061
wr_data,input,clk,func,u_chan1,4.25,0.520,3.730,wr_data[32],slow,0.00,0.054,0.054,wr_data[38],fast,1.326,0.252,a208061
wr_data,input,clk,func,u_chan2,4.25,0.503,3.747,wr_data[41],slow,0.00,0.068,0.068,wr_data[39],fast,1.156,0.212,a208061
wr_data,input,clk,func,u_chan3,4.25,0.574,3.676,wr_data[63],slow,0.00,-0.039,-0.039,wr_data[41],slow,0.742,0.051,a208061
wr_req_buffer,output,clk,func,u_chan0,4.25,0.438,3.812,wr_req_buffer[18],slow,-0.40,0.132,0.532,wr_req_buffer[17],fast,0.037,-0.060,a208061
wr_req_buffer,output,clk,func,u_chan1,4.25,0.460,3.790,wr_req_buffer[18],slow,-0.40,0.066,0.466,wr_req_buffer[19],fast,-0.098,-0.311,a208061
wr_req_buffer,output,clk,func,u_chan2,4.25,0.963,3.287,wr_req_buffer[4],slow,-0.40,0.253,0.653,wr_req_buffer[12],fast,-0.013,-0.248,a208061
wr_req_buffer,output,clk,func,u_chan3,4.25,0.156,4.094,wr_req_buffer[18],slow,-0.40,-0.115,0.285,wr_req_buffer[5],slow,0.903,0.101,a208061
wr_req_valid,output,clk,func,u_chan0,4.25,0.749,3.501,wr_req_valid,slow,-0.40,0.137,0.537,wr_req_valid,fast,0.877,0.021,a208061
wr_req_valid,output,clk,func,u_chan1,4.25,0.854,3.396,wr_req_valid,slow,-0.40,0.100,0.500,wr_req_valid,fast,0.305,-0.174,a208061
wr_req_valid,output,clk,func,u_chan2,4.25,1.312,2.938,wr_req_valid,slow,-0.40,0.321,0.721,wr_req_valid,fast,0.831,0.033,a208061
wr_req_valid,output,clk,func,u_chan3,4.25,1.419,2.831,wr_req_valid,slow,-0.40,0.332,0.732,wr_req_valid,fast,1.134,0.191,a208061
wr_valid,input,clk,func,u_chan0,4.25,0.356,3.894,wr_valid,slow,0.00,0.018,0.018,wr_valid,fast,0.903,0.239,a208061
wr_valid,input,clk,func,u_chan1,4.25,0.668,3.582,wr_valid,slow,0.00,0.114,0.114,wr_valid,fast,1.370,0.387,a208061
wr_valid,input,clk,func,u_chan2,4.25,0.308,3.942,wr_valid,slow,0.00,-0.020,-0.020,wr_valid,slow,0.962,0.274,a208061
wr_valid,input,clk,func,u_chan3,4.25,0.464,3.786,wr_valid,slow,0.00,0.060,0.060,wr_valid,fast,0.665,0.126,a208061
