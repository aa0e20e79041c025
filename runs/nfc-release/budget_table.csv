port,direction,clock,mode,instance,budget_max_ns,flat_max_ns,setup_margin_ns,setup_bit,setup_corner,budget_min_ns,flat_min_ns,hold_margin_ns,hold_bit,hold_corner,before_max_ns,before_min_ns,run
cmd_credit_die,output,clk,func,u_chan0,4.25,1.272,2.978,cmd_credit_die[0],slow,-0.40,0.366,0.766,cmd_credit_die[0],fast,0.991,0.127,762e5c4
cmd_credit_die,output,clk,func,u_chan1,4.25,0.443,3.807,cmd_credit_die[1],slow,-0.40,0.129,0.529,cmd_credit_die[1],fast,0.556,-0.048,762e5c4
cmd_credit_die,output,clk,func,u_chan2,4.25,0.406,3.844,cmd_credit_die[1],slow,-0.40,0.110,0.510,cmd_credit_die[1],fast,1.130,0.166,762e5c4
cmd_credit_die,output,clk,func,u_chan3,4.25,0.461,3.789,cmd_credit_die[1],slow,-0.40,0.104,0.504,cmd_credit_die[0],fast,0.447,-0.033,762e5c4
cmd_credit_valid,output,clk,func,u_chan0,4.25,1.224,3.026,cmd_credit_valid,slow,-0.40,0.353,0.753,cmd_credit_valid,fast,1.012,0.134,762e5c4
cmd_credit_valid,output,clk,func,u_chan1,4.25,0.450,3.800,cmd_credit_valid,slow,-0.40,0.132,0.532,cmd_credit_valid,fast,0.267,-0.217,762e5c4
cmd_credit_valid,output,clk,func,u_chan2,4.25,0.391,3.859,cmd_credit_valid,slow,-0.40,0.099,0.499,cmd_credit_valid,fast,1.033,0.145,762e5c4
cmd_credit_valid,output,clk,func,u_chan3,4.25,0.396,3.854,cmd_credit_valid,slow,-0.40,0.110,0.510,cmd_credit_valid,fast,0.449,-0.033,762e5c4
cmd_data,input,clk,func,u_chan0,4.25,0.804,3.446,cmd_data[1],slow,0.00,0.051,0.051,cmd_data[30],fast,0.962,0.148,762e5c4
cmd_data,input,clk,func,u_chan1,4.25,0.525,3.725,cmd_data[52],slow,0.00,0.057,0.057,cmd_data[11],fast,0.814,0.148,762e5c4
cmd_data,input,clk,func,u_chan2,4.25,0.551,3.699,cmd_data[53],slow,0.00,0.066,0.066,cmd_data[40],fast,0.717,0.113,762e5c4
cmd_data,input,clk,func,u_chan3,4.25,0.672,3.578,cmd_data[59],slow,0.00,0.053,0.053,cmd_data[31],fast,1.561,0.214,762e5c4
cmd_valid,input,clk,func,u_chan0,4.25,0.580,3.670,cmd_valid,slow,0.00,0.102,0.102,cmd_valid,fast,0.877,0.226,762e5c4
cmd_valid,input,clk,func,u_chan1,4.25,0.416,3.834,cmd_valid,slow,0.00,0.041,0.041,cmd_valid,fast,0.877,0.207,762e5c4
cmd_valid,input,clk,func,u_chan2,4.25,0.462,3.788,cmd_valid,slow,0.00,0.062,0.062,cmd_valid,fast,0.827,0.193,762e5c4
cmd_valid,input,clk,func,u_chan3,4.25,0.428,3.822,cmd_valid,slow,0.00,0.042,0.042,cmd_valid,fast,0.795,0.145,762e5c4
cpl_credit,input,clk,func,u_chan0,4.25,0.342,3.908,cpl_credit,slow,0.00,0.015,0.015,cpl_credit,slow,1.002,0.241,762e5c4
cpl_credit,input,clk,func,u_chan1,4.25,0.505,3.745,cpl_credit,slow,0.00,0.072,0.072,cpl_credit,fast,1.097,0.309,762e5c4
cpl_credit,input,clk,func,u_chan2,4.25,0.904,3.346,cpl_credit,slow,0.00,0.179,0.179,cpl_credit,fast,1.380,0.375,762e5c4
cpl_credit,input,clk,func,u_chan3,4.25,0.718,3.532,cpl_credit,slow,0.00,0.125,0.125,cpl_credit,fast,1.030,0.197,762e5c4
cpl_data,output,clk,func,u_chan0,4.25,0.389,3.861,cpl_data[13],slow,-0.40,0.112,0.512,cpl_data[29],fast,1.196,0.185,762e5c4
cpl_data,output,clk,func,u_chan1,4.25,1.291,2.959,cpl_data[4],slow,-0.40,0.249,0.649,cpl_data[20],fast,0.068,-0.034,762e5c4
cpl_data,output,clk,func,u_chan2,4.25,1.162,3.088,cpl_data[31],slow,-0.40,0.192,0.592,cpl_data[17],fast,0.692,-0.038,762e5c4
cpl_data,output,clk,func,u_chan3,4.25,0.394,3.856,cpl_data[23],slow,-0.40,0.105,0.505,cpl_data[21],fast,0.659,-0.156,762e5c4
cpl_valid,output,clk,func,u_chan0,4.25,0.739,3.511,cpl_valid,slow,-0.40,0.118,0.518,cpl_valid,fast,1.446,0.115,762e5c4
cpl_valid,output,clk,func,u_chan1,4.25,1.534,2.716,cpl_valid,slow,-0.40,0.331,0.731,cpl_valid,fast,0.909,0.058,762e5c4
cpl_valid,output,clk,func,u_chan2,4.25,1.254,2.996,cpl_valid,slow,-0.40,0.275,0.675,cpl_valid,fast,1.555,0.211,762e5c4
cpl_valid,output,clk,func,u_chan3,4.25,0.749,3.501,cpl_valid,slow,-0.40,0.105,0.505,cpl_valid,fast,0.437,-0.039,762e5c4
phy_ale,output,clk,func,u_chan0,4.00,3.905,0.095,phy_ale,slow,0.00,0.148,0.148,phy_ale,fast,3.763,0.079,762e5c4
phy_ale,output,clk,func,u_chan1,4.00,3.853,0.147,phy_ale,slow,0.00,0.129,0.129,phy_ale,fast,3.843,0.126,762e5c4
phy_ale,output,clk,func,u_chan2,4.00,3.864,0.136,phy_ale,slow,0.00,0.138,0.138,phy_ale,fast,3.912,0.172,762e5c4
phy_ale,output,clk,func,u_chan3,4.00,3.894,0.106,phy_ale,slow,0.00,0.146,0.146,phy_ale,fast,3.923,0.179,762e5c4
phy_ce_n,output,clk,func,u_chan0,4.00,3.908,0.092,phy_ce_n[1],slow,0.00,0.148,0.148,phy_ce_n[3],fast,3.765,0.079,762e5c4
phy_ce_n,output,clk,func,u_chan1,4.00,3.856,0.144,phy_ce_n[1],slow,0.00,0.129,0.129,phy_ce_n[3],fast,3.845,0.126,762e5c4
phy_ce_n,output,clk,func,u_chan2,4.00,3.867,0.133,phy_ce_n[1],slow,0.00,0.138,0.138,phy_ce_n[3],fast,3.914,0.172,762e5c4
phy_ce_n,output,clk,func,u_chan3,4.00,3.897,0.103,phy_ce_n[1],slow,0.00,0.146,0.146,phy_ce_n[3],fast,3.925,0.179,762e5c4
phy_cle,output,clk,func,u_chan0,4.00,3.910,0.090,phy_cle,slow,0.00,0.149,0.149,phy_cle,fast,3.772,0.080,762e5c4
phy_cle,output,clk,func,u_chan1,4.00,3.858,0.142,phy_cle,slow,0.00,0.130,0.130,phy_cle,fast,3.852,0.127,762e5c4
phy_cle,output,clk,func,u_chan2,4.00,3.869,0.131,phy_cle,slow,0.00,0.139,0.139,phy_cle,fast,3.921,0.173,762e5c4
phy_cle,output,clk,func,u_chan3,4.00,3.899,0.101,phy_cle,slow,0.00,0.147,0.147,phy_cle,fast,3.932,0.180,762e5c4
phy_ddr,output,clk,func,u_chan0,4.00,3.904,0.096,phy_ddr,slow,0.00,0.148,0.148,phy_ddr,fast,3.761,0.079,762e5c4
phy_ddr,output,clk,func,u_chan1,4.00,3.852,0.148,phy_ddr,slow,0.00,0.129,0.129,phy_ddr,fast,3.841,0.126,762e5c4
phy_ddr,output,clk,func,u_chan2,4.00,3.863,0.137,phy_ddr,slow,0.00,0.138,0.138,phy_ddr,fast,3.910,0.172,762e5c4
phy_ddr,output,clk,func,u_chan3,4.00,3.893,0.107,phy_ddr,slow,0.00,0.146,0.146,phy_ddr,fast,3.921,0.179,762e5c4
phy_din,input,clk,func,u_chan0,4.40,4.044,0.356,phy_din[7],slow,-0.10,-0.075,0.025,phy_din[4],slow,4.285,0.071,762e5c4
phy_din,input,clk,func,u_chan1,4.40,4.096,0.304,phy_din[7],slow,-0.10,-0.022,0.078,phy_din[6],slow,4.206,0.024,762e5c4
phy_din,input,clk,func,u_chan2,4.40,4.085,0.315,phy_din[7],slow,-0.10,-0.033,0.067,phy_din[6],slow,4.137,-0.042,762e5c4
phy_din,input,clk,func,u_chan3,4.40,4.055,0.345,phy_din[7],slow,-0.10,-0.064,0.036,phy_din[6],slow,4.125,-0.053,762e5c4
phy_din_valid,input,clk,func,u_chan0,4.40,4.040,0.360,phy_din_valid,slow,-0.10,-0.074,0.026,phy_din_valid,slow,4.281,0.071,762e5c4
phy_din_valid,input,clk,func,u_chan1,4.40,4.092,0.308,phy_din_valid,slow,-0.10,-0.022,0.078,phy_din_valid,slow,4.201,0.024,762e5c4
phy_din_valid,input,clk,func,u_chan2,4.40,4.081,0.319,phy_din_valid,slow,-0.10,-0.033,0.067,phy_din_valid,slow,4.132,-0.042,762e5c4
phy_din_valid,input,clk,func,u_chan3,4.40,4.050,0.350,phy_din_valid,slow,-0.10,-0.063,0.037,phy_din_valid,slow,4.121,-0.053,762e5c4
phy_dout,output,clk,func,u_chan0,4.00,3.909,0.091,phy_dout[2],slow,0.00,0.148,0.148,phy_dout[7],fast,3.766,0.079,762e5c4
phy_dout,output,clk,func,u_chan1,4.00,3.857,0.143,phy_dout[2],slow,0.00,0.129,0.129,phy_dout[7],fast,3.847,0.126,762e5c4
phy_dout,output,clk,func,u_chan2,4.00,3.867,0.133,phy_dout[3],slow,0.00,0.138,0.138,phy_dout[7],fast,3.915,0.172,762e5c4
phy_dout,output,clk,func,u_chan3,4.00,3.897,0.103,phy_dout[3],slow,0.00,0.146,0.146,phy_dout[7],fast,3.926,0.179,762e5c4
phy_dout_valid,output,clk,func,u_chan0,4.00,3.904,0.096,phy_dout_valid,slow,0.00,0.148,0.148,phy_dout_valid,fast,3.762,0.079,762e5c4
phy_dout_valid,output,clk,func,u_chan1,4.00,3.852,0.148,phy_dout_valid,slow,0.00,0.129,0.129,phy_dout_valid,fast,3.841,0.126,762e5c4
phy_dout_valid,output,clk,func,u_chan2,4.00,3.863,0.137,phy_dout_valid,slow,0.00,0.138,0.138,phy_dout_valid,fast,3.911,0.172,762e5c4
phy_dout_valid,output,clk,func,u_chan3,4.00,3.893,0.107,phy_dout_valid,slow,0.00,0.146,0.146,phy_dout_valid,fast,3.922,0.179,762e5c4
phy_rb_n,input,clk,func,u_chan0,4.40,4.042,0.358,phy_rb_n[2],slow,-0.10,-0.073,0.027,phy_rb_n[3],slow,4.283,0.071,762e5c4
phy_rb_n,input,clk,func,u_chan1,4.40,4.095,0.305,phy_rb_n[0],slow,-0.10,-0.022,0.078,phy_rb_n[3],slow,4.204,0.024,762e5c4
phy_rb_n,input,clk,func,u_chan2,4.40,4.083,0.317,phy_rb_n[0],slow,-0.10,-0.033,0.067,phy_rb_n[3],slow,4.135,-0.042,762e5c4
phy_rb_n,input,clk,func,u_chan3,4.40,4.053,0.347,phy_rb_n[0],slow,-0.10,-0.063,0.037,phy_rb_n[3],slow,4.123,-0.052,762e5c4
phy_rd_req,output,clk,func,u_chan0,4.00,3.907,0.093,phy_rd_req,slow,0.00,0.148,0.148,phy_rd_req,fast,3.763,0.079,762e5c4
phy_rd_req,output,clk,func,u_chan1,4.00,3.855,0.145,phy_rd_req,slow,0.00,0.129,0.129,phy_rd_req,fast,3.843,0.126,762e5c4
phy_rd_req,output,clk,func,u_chan2,4.00,3.866,0.134,phy_rd_req,slow,0.00,0.138,0.138,phy_rd_req,fast,3.912,0.172,762e5c4
phy_rd_req,output,clk,func,u_chan3,4.00,3.896,0.104,phy_rd_req,slow,0.00,0.146,0.146,phy_rd_req,fast,3.923,0.179,762e5c4
phy_wr_n,output,clk,func,u_chan0,4.00,3.907,0.093,phy_wr_n,slow,0.00,0.148,0.148,phy_wr_n,fast,3.765,0.079,762e5c4
phy_wr_n,output,clk,func,u_chan1,4.00,3.855,0.145,phy_wr_n,slow,0.00,0.129,0.129,phy_wr_n,fast,3.845,0.126,762e5c4
phy_wr_n,output,clk,func,u_chan2,4.00,3.866,0.134,phy_wr_n,slow,0.00,0.138,0.138,phy_wr_n,fast,3.914,0.172,762e5c4
phy_wr_n,output,clk,func,u_chan3,4.00,3.896,0.104,phy_wr_n,slow,0.00,0.146,0.146,phy_wr_n,fast,3.925,0.179,762e5c4
rd_credit,input,clk,func,u_chan0,4.25,0.542,3.708,rd_credit,slow,0.00,0.083,0.083,rd_credit,fast,0.814,0.218,762e5c4
rd_credit,input,clk,func,u_chan1,4.25,0.770,3.480,rd_credit,slow,0.00,0.157,0.157,rd_credit,fast,0.818,0.191,762e5c4
rd_credit,input,clk,func,u_chan2,4.25,0.464,3.786,rd_credit,slow,0.00,0.080,0.080,rd_credit,fast,0.996,0.284,762e5c4
rd_credit,input,clk,func,u_chan3,4.25,0.537,3.713,rd_credit,slow,0.00,0.087,0.087,rd_credit,fast,1.839,0.571,762e5c4
rd_data,output,clk,func,u_chan0,4.25,0.308,3.942,rd_data[12],slow,-0.40,0.051,0.451,rd_data[61],fast,1.553,0.052,762e5c4
rd_data,output,clk,func,u_chan1,4.25,0.737,3.513,rd_data[11],slow,-0.40,-0.025,0.375,rd_data[20],fast,0.212,-0.052,762e5c4
rd_data,output,clk,func,u_chan2,4.25,0.937,3.313,rd_data[1],slow,-0.40,0.116,0.516,rd_data[9],fast,0.059,-0.042,762e5c4
rd_data,output,clk,func,u_chan3,4.25,0.457,3.793,rd_data[28],slow,-0.40,0.072,0.472,rd_data[27],fast,1.246,-0.126,762e5c4
rd_header,output,clk,func,u_chan0,4.25,0.307,3.943,rd_header,slow,-0.40,0.057,0.457,rd_header,fast,1.079,0.267,762e5c4
rd_header,output,clk,func,u_chan1,4.25,0.279,3.971,rd_header,slow,-0.40,0.042,0.442,rd_header,fast,0.204,-0.047,762e5c4
rd_header,output,clk,func,u_chan2,4.25,0.415,3.835,rd_header,slow,-0.40,0.125,0.525,rd_header,fast,0.049,-0.037,762e5c4
rd_header,output,clk,func,u_chan3,4.25,0.454,3.796,rd_header,slow,-0.40,0.134,0.534,rd_header,fast,0.438,-0.125,762e5c4
rd_last,output,clk,func,u_chan0,4.25,,,,,-0.4,,,,,,,762e5c4
rd_last,output,clk,func,u_chan1,4.25,,,,,-0.4,,,,,,,762e5c4
rd_last,output,clk,func,u_chan2,4.25,,,,,-0.4,,,,,,,762e5c4
rd_last,output,clk,func,u_chan3,4.25,,,,,-0.4,,,,,,,762e5c4
rd_valid,output,clk,func,u_chan0,4.25,0.924,3.326,rd_valid,slow,-0.40,0.140,0.540,rd_valid,fast,1.770,0.118,762e5c4
rd_valid,output,clk,func,u_chan1,4.25,0.824,3.426,rd_valid,slow,-0.40,0.111,0.511,rd_valid,fast,0.658,-0.085,762e5c4
rd_valid,output,clk,func,u_chan2,4.25,0.956,3.294,rd_valid,slow,-0.40,0.111,0.511,rd_valid,fast,0.940,0.069,762e5c4
rd_valid,output,clk,func,u_chan3,4.25,0.982,3.268,rd_valid,slow,-0.40,0.110,0.510,rd_valid,fast,1.068,0.040,762e5c4
ring_in_data,input,ring_clk,func,u_chan0,16.00,0.920,15.080,ring_in_data[1],slow,0.00,0.179,0.179,ring_in_data[5],fast,1.266,0.138,762e5c4
ring_in_data,input,ring_clk,func,u_chan1,16.00,2.139,13.861,ring_in_data[6],slow,0.00,0.477,0.477,ring_in_data[3],fast,2.345,0.589,762e5c4
ring_in_data,input,ring_clk,func,u_chan2,16.00,2.346,13.654,ring_in_data[1],slow,0.00,0.546,0.546,ring_in_data[6],fast,2.157,0.479,762e5c4
ring_in_data,input,ring_clk,func,u_chan3,16.00,2.164,13.836,ring_in_data[7],slow,0.00,0.507,0.507,ring_in_data[6],fast,2.001,0.444,762e5c4
ring_in_valid,input,ring_clk,func,u_chan0,16.00,0.941,15.059,ring_in_valid,slow,0.00,0.276,0.276,ring_in_valid,fast,0.618,0.156,762e5c4
ring_in_valid,input,ring_clk,func,u_chan1,16.00,2.152,13.848,ring_in_valid,slow,0.00,0.543,0.543,ring_in_valid,fast,2.320,0.634,762e5c4
ring_in_valid,input,ring_clk,func,u_chan2,16.00,2.261,13.739,ring_in_valid,slow,0.00,0.587,0.587,ring_in_valid,fast,2.060,0.533,762e5c4
ring_in_valid,input,ring_clk,func,u_chan3,16.00,2.141,13.859,ring_in_valid,slow,0.00,0.554,0.554,ring_in_valid,fast,1.809,0.441,762e5c4
ring_out_data,output,ring_clk,func,u_chan0,16.00,4.196,11.804,ring_out_data[0],slow,0.00,0.714,0.714,ring_out_data[0],fast,4.474,0.799,762e5c4
ring_out_data,output,ring_clk,func,u_chan1,16.00,4.453,11.547,ring_out_data[0],slow,0.00,0.763,0.763,ring_out_data[0],fast,4.362,0.704,762e5c4
ring_out_data,output,ring_clk,func,u_chan2,16.00,4.291,11.709,ring_out_data[0],slow,0.00,0.751,0.751,ring_out_data[0],fast,4.054,0.664,762e5c4
ring_out_data,output,ring_clk,func,u_chan3,16.00,2.276,13.724,ring_out_data[2],slow,0.00,0.504,0.504,ring_out_data[4],fast,4.841,1.288,762e5c4
ring_out_valid,output,ring_clk,func,u_chan0,16.00,6.399,9.601,ring_out_valid,slow,0.00,0.870,0.870,ring_out_valid,fast,6.614,0.948,762e5c4
ring_out_valid,output,ring_clk,func,u_chan1,16.00,6.606,9.394,ring_out_valid,slow,0.00,0.912,0.912,ring_out_valid,fast,6.485,0.845,762e5c4
ring_out_valid,output,ring_clk,func,u_chan2,16.00,6.371,9.629,ring_out_valid,slow,0.00,0.871,0.871,ring_out_valid,fast,6.132,0.762,762e5c4
ring_out_valid,output,ring_clk,func,u_chan3,16.00,1.710,14.290,ring_out_valid,slow,0.00,0.616,0.616,ring_out_valid,fast,4.982,1.427,762e5c4
scan_en,input,clk,shift,u_chan0,4.25,,,,,-0.4,,,,,,,762e5c4
scan_en,input,clk,shift,u_chan1,4.25,,,,,-0.4,,,,,,,762e5c4
scan_en,input,clk,shift,u_chan2,4.25,,,,,-0.4,,,,,,,762e5c4
scan_en,input,clk,shift,u_chan3,4.25,,,,,-0.4,,,,,,,762e5c4
scan_in,input,clk ring_clk,shift,u_chan0,6.00,5.161,0.839,scan_in[0],slow,-0.40,0.220,0.620,scan_in[0],fast,1.617,0.138,762e5c4
scan_in,input,clk ring_clk,shift,u_chan1,6.00,4.886,1.114,scan_in[2],slow,-0.40,0.086,0.486,scan_in[2],fast,1.620,0.196,762e5c4
scan_in,input,clk ring_clk,shift,u_chan2,6.00,4.852,1.148,scan_in[3],slow,-0.40,0.090,0.490,scan_in[3],fast,4.835,0.105,762e5c4
scan_in,input,clk ring_clk,shift,u_chan3,6.00,5.161,0.839,scan_in[2],slow,-0.40,0.246,0.646,scan_in[2],fast,2.727,0.237,762e5c4
scan_out,output,clk ring_clk,shift,u_chan0,6.00,3.704,2.296,scan_out[3],slow,-0.40,-0.031,0.369,scan_out[2],fast,5.595,0.424,762e5c4
scan_out,output,clk ring_clk,shift,u_chan1,6.00,2.507,3.493,scan_out[0],slow,-0.40,0.137,0.537,scan_out[2],fast,1.555,-0.345,762e5c4
scan_out,output,clk ring_clk,shift,u_chan2,6.00,3.877,2.123,scan_out[3],slow,-0.40,-0.104,0.296,scan_out[2],fast,5.247,-0.043,762e5c4
scan_out,output,clk ring_clk,shift,u_chan3,6.00,5.415,0.585,scan_out[3],slow,-0.40,0.114,0.514,scan_out[1],fast,5.785,0.082,762e5c4
wr_data,input,clk,func,u_chan0,4.25,0.670,3.580,wr_data[0],slow,0.00,0.066,0.066,wr_data[63],fast,1.085,0.222,762e5c4
wr_data,input,clk,func,u_chan1,4.25,0.533,3.717,wr_data[33],slow,0.00,0.061,0.061,wr_data[36],fast,1.326,0.252,762e5c4
wr_data,input,clk,func,u_chan2,4.25,0.432,3.818,wr_data[31],slow,0.00,0.027,0.027,wr_data[0],fast,1.156,0.212,762e5c4
wr_data,input,clk,func,u_chan3,4.25,0.529,3.721,wr_data[63],slow,0.00,0.040,0.040,wr_data[39],fast,0.742,0.051,762e5c4
wr_req_buffer,output,clk,func,u_chan0,4.25,0.394,3.856,wr_req_buffer[8],slow,-0.40,0.106,0.506,wr_req_buffer[6],fast,0.037,-0.060,762e5c4
wr_req_buffer,output,clk,func,u_chan1,4.25,0.425,3.825,wr_req_buffer[15],slow,-0.40,0.046,0.446,wr_req_buffer[16],fast,-0.098,-0.311,762e5c4
wr_req_buffer,output,clk,func,u_chan2,4.25,1.263,2.987,wr_req_buffer[19],slow,-0.40,0.265,0.665,wr_req_buffer[8],fast,-0.013,-0.248,762e5c4
wr_req_buffer,output,clk,func,u_chan3,4.25,0.149,4.101,wr_req_buffer[15],slow,-0.40,-0.091,0.309,wr_req_buffer[5],slow,0.903,0.101,762e5c4
wr_req_valid,output,clk,func,u_chan0,4.25,0.706,3.544,wr_req_valid,slow,-0.40,0.126,0.526,wr_req_valid,fast,0.877,0.021,762e5c4
wr_req_valid,output,clk,func,u_chan1,4.25,0.829,3.421,wr_req_valid,slow,-0.40,0.078,0.478,wr_req_valid,fast,0.305,-0.174,762e5c4
wr_req_valid,output,clk,func,u_chan2,4.25,1.321,2.929,wr_req_valid,slow,-0.40,0.254,0.654,wr_req_valid,fast,0.831,0.033,762e5c4
wr_req_valid,output,clk,func,u_chan3,4.25,1.338,2.912,wr_req_valid,slow,-0.40,0.337,0.737,wr_req_valid,fast,1.134,0.191,762e5c4
wr_valid,input,clk,func,u_chan0,4.25,0.443,3.807,wr_valid,slow,0.00,0.052,0.052,wr_valid,fast,0.903,0.239,762e5c4
wr_valid,input,clk,func,u_chan1,4.25,0.586,3.664,wr_valid,slow,0.00,0.105,0.105,wr_valid,fast,1.370,0.387,762e5c4
wr_valid,input,clk,func,u_chan2,4.25,0.337,3.913,wr_valid,slow,0.00,0.018,0.018,wr_valid,slow,0.962,0.274,762e5c4
wr_valid,input,clk,func,u_chan3,4.25,0.488,3.762,wr_valid,slow,0.00,0.071,0.071,wr_valid,fast,0.665,0.126,762e5c4
