port,direction,clock,mode,instance,budget_max_ns,flat_max_ns,setup_margin_ns,setup_bit,setup_corner,budget_min_ns,flat_min_ns,hold_margin_ns,hold_bit,hold_corner,before_max_ns,before_min_ns,run
cmd_credit_die,output,clk,func,u_chan0,4.25,1.258,2.992,cmd_credit_die[1],slow,-0.40,0.345,0.745,cmd_credit_die[0],fast,0.991,0.127,f4edf90
cmd_credit_die,output,clk,func,u_chan1,4.25,0.447,3.803,cmd_credit_die[0],slow,-0.40,0.129,0.529,cmd_credit_die[1],fast,0.556,-0.048,f4edf90
cmd_credit_die,output,clk,func,u_chan2,4.25,0.420,3.830,cmd_credit_die[1],slow,-0.40,0.119,0.519,cmd_credit_die[1],fast,1.130,0.166,f4edf90
cmd_credit_die,output,clk,func,u_chan3,4.25,0.481,3.769,cmd_credit_die[1],slow,-0.40,0.147,0.547,cmd_credit_die[1],fast,0.447,-0.033,f4edf90
cmd_credit_valid,output,clk,func,u_chan0,4.25,1.189,3.061,cmd_credit_valid,slow,-0.40,0.335,0.735,cmd_credit_valid,fast,1.012,0.134,f4edf90
cmd_credit_valid,output,clk,func,u_chan1,4.25,0.443,3.807,cmd_credit_valid,slow,-0.40,0.127,0.527,cmd_credit_valid,fast,0.267,-0.217,f4edf90
cmd_credit_valid,output,clk,func,u_chan2,4.25,0.420,3.830,cmd_credit_valid,slow,-0.40,0.119,0.519,cmd_credit_valid,fast,1.033,0.145,f4edf90
cmd_credit_valid,output,clk,func,u_chan3,4.25,0.488,3.762,cmd_credit_valid,slow,-0.40,0.150,0.550,cmd_credit_valid,fast,0.449,-0.033,f4edf90
cmd_data,input,clk,func,u_chan0,4.25,0.747,3.503,cmd_data[4],slow,0.00,0.041,0.041,cmd_data[26],fast,0.962,0.148,f4edf90
cmd_data,input,clk,func,u_chan1,4.25,0.467,3.783,cmd_data[36],slow,0.00,0.032,0.032,cmd_data[58],fast,0.814,0.148,f4edf90
cmd_data,input,clk,func,u_chan2,4.25,0.579,3.671,cmd_data[31],slow,0.00,0.071,0.071,cmd_data[23],fast,0.717,0.113,f4edf90
cmd_data,input,clk,func,u_chan3,4.25,0.735,3.515,cmd_data[63],slow,0.00,0.044,0.044,cmd_data[26],fast,1.561,0.214,f4edf90
cmd_valid,input,clk,func,u_chan0,4.25,0.679,3.571,cmd_valid,slow,0.00,0.133,0.133,cmd_valid,fast,0.877,0.226,f4edf90
cmd_valid,input,clk,func,u_chan1,4.25,0.423,3.827,cmd_valid,slow,0.00,0.045,0.045,cmd_valid,fast,0.877,0.207,f4edf90
cmd_valid,input,clk,func,u_chan2,4.25,0.332,3.918,cmd_valid,slow,0.00,0.010,0.010,cmd_valid,slow,0.827,0.193,f4edf90
cmd_valid,input,clk,func,u_chan3,4.25,0.380,3.870,cmd_valid,slow,0.00,0.027,0.027,cmd_valid,fast,0.795,0.145,f4edf90
cpl_credit,input,clk,func,u_chan0,4.25,0.254,3.996,cpl_credit,slow,0.00,-0.063,-0.063,cpl_credit,slow,1.002,0.241,f4edf90
cpl_credit,input,clk,func,u_chan1,4.25,0.498,3.752,cpl_credit,slow,0.00,0.076,0.076,cpl_credit,fast,1.097,0.309,f4edf90
cpl_credit,input,clk,func,u_chan2,4.25,0.327,3.923,cpl_credit,slow,0.00,0.001,0.001,cpl_credit,fast,1.380,0.375,f4edf90
cpl_credit,input,clk,func,u_chan3,4.25,0.695,3.555,cpl_credit,slow,0.00,0.107,0.107,cpl_credit,fast,1.030,0.197,f4edf90
cpl_data,output,clk,func,u_chan0,4.25,0.391,3.859,cpl_data[17],slow,-0.40,0.108,0.508,cpl_data[31],fast,1.196,0.185,f4edf90
cpl_data,output,clk,func,u_chan1,4.25,1.263,2.987,cpl_data[7],slow,-0.40,0.227,0.627,cpl_data[9],fast,0.068,-0.034,f4edf90
cpl_data,output,clk,func,u_chan2,4.25,1.103,3.147,cpl_data[8],slow,-0.40,0.204,0.604,cpl_data[31],fast,0.692,-0.038,f4edf90
cpl_data,output,clk,func,u_chan3,4.25,0.392,3.858,cpl_data[9],slow,-0.40,0.113,0.513,cpl_data[28],fast,0.659,-0.156,f4edf90
cpl_valid,output,clk,func,u_chan0,4.25,0.750,3.500,cpl_valid,slow,-0.40,0.142,0.542,cpl_valid,fast,1.446,0.115,f4edf90
cpl_valid,output,clk,func,u_chan1,4.25,1.579,2.671,cpl_valid,slow,-0.40,0.353,0.753,cpl_valid,fast,0.909,0.058,f4edf90
cpl_valid,output,clk,func,u_chan2,4.25,1.316,2.934,cpl_valid,slow,-0.40,0.293,0.693,cpl_valid,fast,1.555,0.211,f4edf90
cpl_valid,output,clk,func,u_chan3,4.25,0.752,3.498,cpl_valid,slow,-0.40,0.151,0.551,cpl_valid,fast,0.437,-0.039,f4edf90
phy_ale,output,clk,func,u_chan0,4.00,3.905,0.095,phy_ale,slow,0.00,0.154,0.154,phy_ale,fast,3.763,0.079,f4edf90
phy_ale,output,clk,func,u_chan1,4.00,3.893,0.107,phy_ale,slow,0.00,0.149,0.149,phy_ale,fast,3.843,0.126,f4edf90
phy_ale,output,clk,func,u_chan2,4.00,3.901,0.099,phy_ale,slow,0.00,0.140,0.140,phy_ale,fast,3.912,0.172,f4edf90
phy_ale,output,clk,func,u_chan3,4.00,3.865,0.135,phy_ale,slow,0.00,0.127,0.127,phy_ale,fast,3.923,0.179,f4edf90
phy_ce_n,output,clk,func,u_chan0,4.00,3.907,0.093,phy_ce_n[3],slow,0.00,0.154,0.154,phy_ce_n[3],fast,3.765,0.079,f4edf90
phy_ce_n,output,clk,func,u_chan1,4.00,3.895,0.105,phy_ce_n[3],slow,0.00,0.149,0.149,phy_ce_n[3],fast,3.845,0.126,f4edf90
phy_ce_n,output,clk,func,u_chan2,4.00,3.903,0.097,phy_ce_n[3],slow,0.00,0.140,0.140,phy_ce_n[3],fast,3.914,0.172,f4edf90
phy_ce_n,output,clk,func,u_chan3,4.00,3.867,0.133,phy_ce_n[3],slow,0.00,0.127,0.127,phy_ce_n[3],fast,3.925,0.179,f4edf90
phy_cle,output,clk,func,u_chan0,4.00,3.902,0.098,phy_cle,slow,0.00,0.154,0.154,phy_cle,fast,3.772,0.080,f4edf90
phy_cle,output,clk,func,u_chan1,4.00,3.890,0.110,phy_cle,slow,0.00,0.149,0.149,phy_cle,fast,3.852,0.127,f4edf90
phy_cle,output,clk,func,u_chan2,4.00,3.898,0.102,phy_cle,slow,0.00,0.140,0.140,phy_cle,fast,3.921,0.173,f4edf90
phy_cle,output,clk,func,u_chan3,4.00,3.862,0.138,phy_cle,slow,0.00,0.127,0.127,phy_cle,fast,3.932,0.180,f4edf90
phy_ddr,output,clk,func,u_chan0,4.00,3.900,0.100,phy_ddr,slow,0.00,0.153,0.153,phy_ddr,fast,3.761,0.079,f4edf90
phy_ddr,output,clk,func,u_chan1,4.00,3.888,0.112,phy_ddr,slow,0.00,0.148,0.148,phy_ddr,fast,3.841,0.126,f4edf90
phy_ddr,output,clk,func,u_chan2,4.00,3.896,0.104,phy_ddr,slow,0.00,0.139,0.139,phy_ddr,fast,3.910,0.172,f4edf90
phy_ddr,output,clk,func,u_chan3,4.00,3.860,0.140,phy_ddr,slow,0.00,0.126,0.126,phy_ddr,fast,3.921,0.179,f4edf90
phy_din,input,clk,func,u_chan0,4.40,4.048,0.352,phy_din[7],slow,-0.10,-0.068,0.032,phy_din[4],slow,4.285,0.071,f4edf90
phy_din,input,clk,func,u_chan1,4.40,4.060,0.340,phy_din[7],slow,-0.10,-0.055,0.045,phy_din[6],slow,4.206,0.024,f4edf90
phy_din,input,clk,func,u_chan2,4.40,4.052,0.348,phy_din[7],slow,-0.10,-0.063,0.037,phy_din[6],slow,4.137,-0.042,f4edf90
phy_din,input,clk,func,u_chan3,4.40,4.087,0.313,phy_din[7],slow,-0.10,-0.028,0.072,phy_din[6],slow,4.125,-0.053,f4edf90
phy_din_valid,input,clk,func,u_chan0,4.40,4.043,0.357,phy_din_valid,slow,-0.10,-0.067,0.033,phy_din_valid,slow,4.281,0.071,f4edf90
phy_din_valid,input,clk,func,u_chan1,4.40,4.056,0.344,phy_din_valid,slow,-0.10,-0.055,0.045,phy_din_valid,slow,4.201,0.024,f4edf90
phy_din_valid,input,clk,func,u_chan2,4.40,4.047,0.353,phy_din_valid,slow,-0.10,-0.064,0.036,phy_din_valid,slow,4.132,-0.042,f4edf90
phy_din_valid,input,clk,func,u_chan3,4.40,4.083,0.317,phy_din_valid,slow,-0.10,-0.028,0.072,phy_din_valid,slow,4.121,-0.053,f4edf90
phy_dout,output,clk,func,u_chan0,4.00,3.904,0.096,phy_dout[5],slow,0.00,0.154,0.154,phy_dout[7],fast,3.766,0.079,f4edf90
phy_dout,output,clk,func,u_chan1,4.00,3.892,0.108,phy_dout[5],slow,0.00,0.149,0.149,phy_dout[7],fast,3.847,0.126,f4edf90
phy_dout,output,clk,func,u_chan2,4.00,3.901,0.099,phy_dout[3],slow,0.00,0.140,0.140,phy_dout[7],fast,3.915,0.172,f4edf90
phy_dout,output,clk,func,u_chan3,4.00,3.864,0.136,phy_dout[5],slow,0.00,0.127,0.127,phy_dout[7],fast,3.926,0.179,f4edf90
phy_dout_valid,output,clk,func,u_chan0,4.00,3.902,0.098,phy_dout_valid,slow,0.00,0.154,0.154,phy_dout_valid,fast,3.762,0.079,f4edf90
phy_dout_valid,output,clk,func,u_chan1,4.00,3.890,0.110,phy_dout_valid,slow,0.00,0.149,0.149,phy_dout_valid,fast,3.841,0.126,f4edf90
phy_dout_valid,output,clk,func,u_chan2,4.00,3.898,0.102,phy_dout_valid,slow,0.00,0.140,0.140,phy_dout_valid,fast,3.911,0.172,f4edf90
phy_dout_valid,output,clk,func,u_chan3,4.00,3.862,0.138,phy_dout_valid,slow,0.00,0.127,0.127,phy_dout_valid,fast,3.922,0.179,f4edf90
phy_rb_n,input,clk,func,u_chan0,4.40,4.046,0.354,phy_rb_n[2],slow,-0.10,-0.067,0.033,phy_rb_n[3],slow,4.283,0.071,f4edf90
phy_rb_n,input,clk,func,u_chan1,4.40,4.058,0.342,phy_rb_n[0],slow,-0.10,-0.055,0.045,phy_rb_n[3],slow,4.204,0.024,f4edf90
phy_rb_n,input,clk,func,u_chan2,4.40,4.050,0.350,phy_rb_n[0],slow,-0.10,-0.064,0.036,phy_rb_n[1],slow,4.135,-0.042,f4edf90
phy_rb_n,input,clk,func,u_chan3,4.40,4.086,0.314,phy_rb_n[0],slow,-0.10,-0.027,0.073,phy_rb_n[3],slow,4.123,-0.052,f4edf90
phy_rd_req,output,clk,func,u_chan0,4.00,3.905,0.095,phy_rd_req,slow,0.00,0.154,0.154,phy_rd_req,fast,3.763,0.079,f4edf90
phy_rd_req,output,clk,func,u_chan1,4.00,3.893,0.107,phy_rd_req,slow,0.00,0.149,0.149,phy_rd_req,fast,3.843,0.126,f4edf90
phy_rd_req,output,clk,func,u_chan2,4.00,3.901,0.099,phy_rd_req,slow,0.00,0.140,0.140,phy_rd_req,fast,3.912,0.172,f4edf90
phy_rd_req,output,clk,func,u_chan3,4.00,3.865,0.135,phy_rd_req,slow,0.00,0.127,0.127,phy_rd_req,fast,3.923,0.179,f4edf90
phy_wr_n,output,clk,func,u_chan0,4.00,3.904,0.096,phy_wr_n,slow,0.00,0.154,0.154,phy_wr_n,fast,3.765,0.079,f4edf90
phy_wr_n,output,clk,func,u_chan1,4.00,3.892,0.108,phy_wr_n,slow,0.00,0.149,0.149,phy_wr_n,fast,3.845,0.126,f4edf90
phy_wr_n,output,clk,func,u_chan2,4.00,3.900,0.100,phy_wr_n,slow,0.00,0.140,0.140,phy_wr_n,fast,3.914,0.172,f4edf90
phy_wr_n,output,clk,func,u_chan3,4.00,3.864,0.136,phy_wr_n,slow,0.00,0.127,0.127,phy_wr_n,fast,3.925,0.179,f4edf90
rd_credit,input,clk,func,u_chan0,4.25,0.464,3.786,rd_credit,slow,0.00,0.072,0.072,rd_credit,fast,0.814,0.218,f4edf90
rd_credit,input,clk,func,u_chan1,4.25,0.732,3.518,rd_credit,slow,0.00,0.153,0.153,rd_credit,fast,0.818,0.191,f4edf90
rd_credit,input,clk,func,u_chan2,4.25,0.344,3.906,rd_credit,slow,0.00,0.018,0.018,rd_credit,slow,0.996,0.284,f4edf90
rd_credit,input,clk,func,u_chan3,4.25,0.266,3.984,rd_credit,slow,0.00,-0.050,-0.050,rd_credit,slow,1.839,0.571,f4edf90
rd_data,output,clk,func,u_chan0,4.25,0.349,3.901,rd_data[21],slow,-0.40,0.066,0.466,rd_data[61],fast,1.553,0.052,f4edf90
rd_data,output,clk,func,u_chan1,4.25,0.613,3.637,rd_data[48],slow,-0.40,-0.015,0.385,rd_data[11],fast,0.212,-0.052,f4edf90
rd_data,output,clk,func,u_chan2,4.25,0.868,3.382,rd_data[26],slow,-0.40,0.053,0.453,rd_data[57],fast,0.059,-0.042,f4edf90
rd_data,output,clk,func,u_chan3,4.25,0.461,3.789,rd_data[39],slow,-0.40,0.064,0.464,rd_data[15],fast,1.246,-0.126,f4edf90
rd_header,output,clk,func,u_chan0,4.25,0.338,3.912,rd_header,slow,-0.40,0.076,0.476,rd_header,fast,1.079,0.267,f4edf90
rd_header,output,clk,func,u_chan1,4.25,0.315,3.935,rd_header,slow,-0.40,0.047,0.447,rd_header,fast,0.204,-0.047,f4edf90
rd_header,output,clk,func,u_chan2,4.25,0.322,3.928,rd_header,slow,-0.40,0.066,0.466,rd_header,fast,0.049,-0.037,f4edf90
rd_header,output,clk,func,u_chan3,4.25,0.449,3.801,rd_header,slow,-0.40,0.125,0.525,rd_header,fast,0.438,-0.125,f4edf90
rd_last,output,clk,func,u_chan0,4.25,,,,,-0.4,,,,,,,f4edf90
rd_last,output,clk,func,u_chan1,4.25,,,,,-0.4,,,,,,,f4edf90
rd_last,output,clk,func,u_chan2,4.25,,,,,-0.4,,,,,,,f4edf90
rd_last,output,clk,func,u_chan3,4.25,,,,,-0.4,,,,,,,f4edf90
rd_valid,output,clk,func,u_chan0,4.25,0.965,3.285,rd_valid,slow,-0.40,0.175,0.575,rd_valid,fast,1.770,0.118,f4edf90
rd_valid,output,clk,func,u_chan1,4.25,0.844,3.406,rd_valid,slow,-0.40,0.153,0.553,rd_valid,fast,0.658,-0.085,f4edf90
rd_valid,output,clk,func,u_chan2,4.25,0.849,3.401,rd_valid,slow,-0.40,0.197,0.597,rd_valid,fast,0.940,0.069,f4edf90
rd_valid,output,clk,func,u_chan3,4.25,0.987,3.263,rd_valid,slow,-0.40,0.173,0.573,rd_valid,fast,1.068,0.040,f4edf90
ring_in_data,input,ring_clk,func,u_chan0,16.00,1.087,14.913,ring_in_data[6],slow,0.00,0.242,0.242,ring_in_data[3],fast,1.266,0.138,f4edf90
ring_in_data,input,ring_clk,func,u_chan1,16.00,2.407,13.593,ring_in_data[1],slow,0.00,0.526,0.526,ring_in_data[3],fast,2.345,0.589,f4edf90
ring_in_data,input,ring_clk,func,u_chan2,16.00,2.425,13.575,ring_in_data[2],slow,0.00,0.548,0.548,ring_in_data[3],fast,2.157,0.479,f4edf90
ring_in_data,input,ring_clk,func,u_chan3,16.00,2.300,13.700,ring_in_data[7],slow,0.00,0.516,0.516,ring_in_data[3],fast,2.001,0.444,f4edf90
ring_in_valid,input,ring_clk,func,u_chan0,16.00,0.813,15.187,ring_in_valid,slow,0.00,0.238,0.238,ring_in_valid,fast,0.618,0.156,f4edf90
ring_in_valid,input,ring_clk,func,u_chan1,16.00,2.441,13.559,ring_in_valid,slow,0.00,0.614,0.614,ring_in_valid,fast,2.320,0.634,f4edf90
ring_in_valid,input,ring_clk,func,u_chan2,16.00,2.587,13.413,ring_in_valid,slow,0.00,0.664,0.664,ring_in_valid,fast,2.060,0.533,f4edf90
ring_in_valid,input,ring_clk,func,u_chan3,16.00,2.488,13.512,ring_in_valid,slow,0.00,0.644,0.644,ring_in_valid,fast,1.809,0.441,f4edf90
ring_out_data,output,ring_clk,func,u_chan0,16.00,4.238,11.762,ring_out_data[7],slow,0.00,0.737,0.737,ring_out_data[0],fast,4.474,0.799,f4edf90
ring_out_data,output,ring_clk,func,u_chan1,16.00,4.428,11.572,ring_out_data[0],slow,0.00,0.785,0.785,ring_out_data[0],fast,4.362,0.704,f4edf90
ring_out_data,output,ring_clk,func,u_chan2,16.00,4.333,11.667,ring_out_data[7],slow,0.00,0.739,0.739,ring_out_data[0],fast,4.054,0.664,f4edf90
ring_out_data,output,ring_clk,func,u_chan3,16.00,2.671,13.329,ring_out_data[6],slow,0.00,0.698,0.698,ring_out_data[1],fast,4.841,1.288,f4edf90
ring_out_valid,output,ring_clk,func,u_chan0,16.00,6.105,9.895,ring_out_valid,slow,0.00,0.921,0.921,ring_out_valid,fast,6.614,0.948,f4edf90
ring_out_valid,output,ring_clk,func,u_chan1,16.00,6.381,9.619,ring_out_valid,slow,0.00,0.977,0.977,ring_out_valid,fast,6.485,0.845,f4edf90
ring_out_valid,output,ring_clk,func,u_chan2,16.00,6.171,9.829,ring_out_valid,slow,0.00,0.948,0.948,ring_out_valid,fast,6.132,0.762,f4edf90
ring_out_valid,output,ring_clk,func,u_chan3,16.00,2.342,13.658,ring_out_valid,slow,0.00,0.788,0.788,ring_out_valid,fast,4.982,1.427,f4edf90
scan_en,input,clk,shift,u_chan0,4.25,5.334,-1.084,scan_en,slow,-0.40,0.316,0.716,scan_en,fast,,,f4edf90
scan_en,input,clk,shift,u_chan1,4.25,5.141,-0.891,scan_en,slow,-0.40,0.240,0.640,scan_en,fast,,,f4edf90
scan_en,input,clk,shift,u_chan2,4.25,5.145,-0.895,scan_en,slow,-0.40,0.261,0.661,scan_en,fast,,,f4edf90
scan_en,input,clk,shift,u_chan3,4.25,5.372,-1.122,scan_en,slow,-0.40,0.348,0.748,scan_en,fast,,,f4edf90
scan_in,input,clk ring_clk,shift,u_chan0,6.00,5.178,0.822,scan_in[3],slow,-0.40,0.067,0.467,scan_in[2],fast,1.617,0.138,f4edf90
scan_in,input,clk ring_clk,shift,u_chan1,6.00,4.836,1.164,scan_in[2],slow,-0.40,0.066,0.466,scan_in[2],fast,1.620,0.196,f4edf90
scan_in,input,clk ring_clk,shift,u_chan2,6.00,4.880,1.120,scan_in[3],slow,-0.40,0.087,0.487,scan_in[3],fast,4.835,0.105,f4edf90
scan_in,input,clk ring_clk,shift,u_chan3,6.00,5.184,0.816,scan_in[2],slow,-0.40,0.183,0.583,scan_in[0],fast,2.727,0.237,f4edf90
scan_out,output,clk ring_clk,shift,u_chan0,6.00,3.713,2.287,scan_out[3],slow,-0.40,0.034,0.434,scan_out[0],fast,5.595,0.424,f4edf90
scan_out,output,clk ring_clk,shift,u_chan1,6.00,1.149,4.851,scan_out[3],slow,-0.40,0.044,0.444,scan_out[0],fast,1.555,-0.345,f4edf90
scan_out,output,clk ring_clk,shift,u_chan2,6.00,3.754,2.246,scan_out[3],slow,-0.40,0.062,0.462,scan_out[0],fast,5.247,-0.043,f4edf90
scan_out,output,clk ring_clk,shift,u_chan3,6.00,5.271,0.729,scan_out[3],slow,-0.40,0.110,0.510,scan_out[1],fast,5.785,0.082,f4edf90
wr_data,input,clk,func,u_chan0,4.25,0.635,3.615,wr_data[0],slow,0.00,0.047,0.047,wr_data[31],fast,1.085,0.222,f4edf90
wr_data,input,clk,func,u_chan1,4.25,0.550,3.700,wr_data[51],slow,0.00,0.074,0.074,wr_data[36],fast,1.326,0.252,f4edf90
wr_data,input,clk,func,u_chan2,4.25,0.495,3.755,wr_data[41],slow,0.00,0.066,0.066,wr_data[18],fast,1.156,0.212,f4edf90
wr_data,input,clk,func,u_chan3,4.25,0.522,3.728,wr_data[63],slow,0.00,-0.028,-0.028,wr_data[41],slow,0.742,0.051,f4edf90
wr_req_buffer,output,clk,func,u_chan0,4.25,0.435,3.815,wr_req_buffer[18],slow,-0.40,0.127,0.527,wr_req_buffer[19],fast,0.037,-0.060,f4edf90
wr_req_buffer,output,clk,func,u_chan1,4.25,0.454,3.796,wr_req_buffer[13],slow,-0.40,0.047,0.447,wr_req_buffer[19],fast,-0.098,-0.311,f4edf90
wr_req_buffer,output,clk,func,u_chan2,4.25,1.018,3.232,wr_req_buffer[2],slow,-0.40,0.247,0.647,wr_req_buffer[10],fast,-0.013,-0.248,f4edf90
wr_req_buffer,output,clk,func,u_chan3,4.25,0.158,4.092,wr_req_buffer[15],slow,-0.40,-0.133,0.267,wr_req_buffer[5],slow,0.903,0.101,f4edf90
wr_req_valid,output,clk,func,u_chan0,4.25,0.752,3.498,wr_req_valid,slow,-0.40,0.137,0.537,wr_req_valid,fast,0.877,0.021,f4edf90
wr_req_valid,output,clk,func,u_chan1,4.25,0.858,3.392,wr_req_valid,slow,-0.40,0.092,0.492,wr_req_valid,fast,0.305,-0.174,f4edf90
wr_req_valid,output,clk,func,u_chan2,4.25,1.312,2.938,wr_req_valid,slow,-0.40,0.333,0.733,wr_req_valid,fast,0.831,0.033,f4edf90
wr_req_valid,output,clk,func,u_chan3,4.25,1.421,2.829,wr_req_valid,slow,-0.40,0.343,0.743,wr_req_valid,fast,1.134,0.191,f4edf90
wr_valid,input,clk,func,u_chan0,4.25,0.374,3.876,wr_valid,slow,0.00,0.041,0.041,wr_valid,fast,0.903,0.239,f4edf90
wr_valid,input,clk,func,u_chan1,4.25,0.598,3.652,wr_valid,slow,0.00,0.090,0.090,wr_valid,fast,1.370,0.387,f4edf90
wr_valid,input,clk,func,u_chan2,4.25,0.313,3.937,wr_valid,slow,0.00,-0.011,-0.011,wr_valid,slow,0.962,0.274,f4edf90
wr_valid,input,clk,func,u_chan3,4.25,0.429,3.821,wr_valid,slow,0.00,0.051,0.051,wr_valid,fast,0.665,0.126,f4edf90
