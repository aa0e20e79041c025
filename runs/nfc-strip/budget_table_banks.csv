port,direction,clock,mode,instance,budget_max_ns,flat_max_ns,setup_margin_ns,setup_bit,setup_corner,budget_min_ns,flat_min_ns,hold_margin_ns,hold_bit,hold_corner,before_max_ns,before_min_ns,run
cmd_credit_die,output,clk,func,u_chan0,4.25,1.356,2.894,cmd_credit_die[0],slow,-0.40,0.380,0.780,cmd_credit_die[1],fast,0.991,0.127,nfc-strip-banks (96b6ead)
cmd_credit_die,output,clk,func,u_chan1,4.25,0.469,3.781,cmd_credit_die[1],slow,-0.40,0.151,0.551,cmd_credit_die[1],fast,0.556,-0.048,nfc-strip-banks (96b6ead)
cmd_credit_die,output,clk,func,u_chan2,4.25,0.532,3.718,cmd_credit_die[1],slow,-0.40,0.168,0.568,cmd_credit_die[1],fast,1.130,0.166,nfc-strip-banks (96b6ead)
cmd_credit_die,output,clk,func,u_chan3,4.25,0.471,3.779,cmd_credit_die[0],slow,-0.40,0.132,0.532,cmd_credit_die[1],fast,0.447,-0.033,nfc-strip-banks (96b6ead)
cmd_credit_valid,output,clk,func,u_chan0,4.25,1.272,2.978,cmd_credit_valid,slow,-0.40,0.376,0.776,cmd_credit_valid,fast,1.012,0.134,nfc-strip-banks (96b6ead)
cmd_credit_valid,output,clk,func,u_chan1,4.25,0.470,3.780,cmd_credit_valid,slow,-0.40,0.153,0.553,cmd_credit_valid,fast,0.267,-0.217,nfc-strip-banks (96b6ead)
cmd_credit_valid,output,clk,func,u_chan2,4.25,0.483,3.767,cmd_credit_valid,slow,-0.40,0.143,0.543,cmd_credit_valid,fast,1.033,0.145,nfc-strip-banks (96b6ead)
cmd_credit_valid,output,clk,func,u_chan3,4.25,0.454,3.796,cmd_credit_valid,slow,-0.40,0.132,0.532,cmd_credit_valid,fast,0.449,-0.033,nfc-strip-banks (96b6ead)
cmd_data,input,clk,func,u_chan0,4.25,0.612,3.638,cmd_data[3],slow,0.00,0.022,0.022,cmd_data[41],fast,0.962,0.148,nfc-strip-banks (96b6ead)
cmd_data,input,clk,func,u_chan1,4.25,0.501,3.749,cmd_data[58],slow,0.00,0.040,0.040,cmd_data[60],fast,0.814,0.148,nfc-strip-banks (96b6ead)
cmd_data,input,clk,func,u_chan2,4.25,0.443,3.807,cmd_data[24],slow,0.00,0.026,0.026,cmd_data[40],fast,0.717,0.113,nfc-strip-banks (96b6ead)
cmd_data,input,clk,func,u_chan3,4.25,0.489,3.761,cmd_data[60],slow,0.00,0.002,0.002,cmd_data[2],slow,1.561,0.214,nfc-strip-banks (96b6ead)
cmd_valid,input,clk,func,u_chan0,4.25,0.538,3.712,cmd_valid,slow,0.00,0.083,0.083,cmd_valid,fast,0.877,0.226,nfc-strip-banks (96b6ead)
cmd_valid,input,clk,func,u_chan1,4.25,0.393,3.857,cmd_valid,slow,0.00,0.024,0.024,cmd_valid,fast,0.877,0.207,nfc-strip-banks (96b6ead)
cmd_valid,input,clk,func,u_chan2,4.25,0.349,3.901,cmd_valid,slow,0.00,0.020,0.020,cmd_valid,fast,0.827,0.193,nfc-strip-banks (96b6ead)
cmd_valid,input,clk,func,u_chan3,4.25,0.445,3.805,cmd_valid,slow,0.00,0.055,0.055,cmd_valid,fast,0.795,0.145,nfc-strip-banks (96b6ead)
cpl_credit,input,clk,func,u_chan0,4.25,0.394,3.856,cpl_credit,slow,0.00,0.047,0.047,cpl_credit,fast,1.002,0.241,nfc-strip-banks (96b6ead)
cpl_credit,input,clk,func,u_chan1,4.25,0.418,3.832,cpl_credit,slow,0.00,0.038,0.038,cpl_credit,fast,1.097,0.309,nfc-strip-banks (96b6ead)
cpl_credit,input,clk,func,u_chan2,4.25,0.536,3.714,cpl_credit,slow,0.00,0.118,0.118,cpl_credit,fast,1.380,0.375,nfc-strip-banks (96b6ead)
cpl_credit,input,clk,func,u_chan3,4.25,0.731,3.519,cpl_credit,slow,0.00,0.132,0.132,cpl_credit,fast,1.030,0.197,nfc-strip-banks (96b6ead)
cpl_data,output,clk,func,u_chan0,4.25,0.461,3.789,cpl_data[21],slow,-0.40,0.139,0.539,cpl_data[6],fast,1.196,0.185,nfc-strip-banks (96b6ead)
cpl_data,output,clk,func,u_chan1,4.25,1.388,2.862,cpl_data[3],slow,-0.40,0.288,0.688,cpl_data[31],fast,0.068,-0.034,nfc-strip-banks (96b6ead)
cpl_data,output,clk,func,u_chan2,4.25,1.080,3.170,cpl_data[10],slow,-0.40,0.217,0.617,cpl_data[23],fast,0.692,-0.038,nfc-strip-banks (96b6ead)
cpl_data,output,clk,func,u_chan3,4.25,0.494,3.756,cpl_data[18],slow,-0.40,0.150,0.550,cpl_data[28],fast,0.659,-0.156,nfc-strip-banks (96b6ead)
cpl_valid,output,clk,func,u_chan0,4.25,0.815,3.435,cpl_valid,slow,-0.40,0.127,0.527,cpl_valid,fast,1.446,0.115,nfc-strip-banks (96b6ead)
cpl_valid,output,clk,func,u_chan1,4.25,1.562,2.688,cpl_valid,slow,-0.40,0.349,0.749,cpl_valid,fast,0.909,0.058,nfc-strip-banks (96b6ead)
cpl_valid,output,clk,func,u_chan2,4.25,1.309,2.941,cpl_valid,slow,-0.40,0.287,0.687,cpl_valid,fast,1.555,0.211,nfc-strip-banks (96b6ead)
cpl_valid,output,clk,func,u_chan3,4.25,0.848,3.402,cpl_valid,slow,-0.40,0.139,0.539,cpl_valid,fast,0.437,-0.039,nfc-strip-banks (96b6ead)
phy_ale,output,clk,func,u_chan0,4.00,4.003,-0.003,phy_ale,slow,0.00,0.172,0.172,phy_ale,fast,3.763,0.079,nfc-strip-banks (96b6ead)
phy_ale,output,clk,func,u_chan1,4.00,3.980,0.020,phy_ale,slow,0.00,0.169,0.169,phy_ale,fast,3.843,0.126,nfc-strip-banks (96b6ead)
phy_ale,output,clk,func,u_chan2,4.00,3.965,0.035,phy_ale,slow,0.00,0.161,0.161,phy_ale,fast,3.912,0.172,nfc-strip-banks (96b6ead)
phy_ale,output,clk,func,u_chan3,4.00,3.983,0.017,phy_ale,slow,0.00,0.169,0.169,phy_ale,fast,3.923,0.179,nfc-strip-banks (96b6ead)
phy_ce_n,output,clk,func,u_chan0,4.00,4.006,-0.006,phy_ce_n[3],slow,0.00,0.172,0.172,phy_ce_n[3],fast,3.765,0.079,nfc-strip-banks (96b6ead)
phy_ce_n,output,clk,func,u_chan1,4.00,3.983,0.017,phy_ce_n[3],slow,0.00,0.169,0.169,phy_ce_n[3],fast,3.845,0.126,nfc-strip-banks (96b6ead)
phy_ce_n,output,clk,func,u_chan2,4.00,3.968,0.032,phy_ce_n[3],slow,0.00,0.161,0.161,phy_ce_n[3],fast,3.914,0.172,nfc-strip-banks (96b6ead)
phy_ce_n,output,clk,func,u_chan3,4.00,3.986,0.014,phy_ce_n[3],slow,0.00,0.169,0.169,phy_ce_n[3],fast,3.925,0.179,nfc-strip-banks (96b6ead)
phy_cle,output,clk,func,u_chan0,4.00,4.009,-0.009,phy_cle,slow,0.00,0.173,0.173,phy_cle,fast,3.772,0.080,nfc-strip-banks (96b6ead)
phy_cle,output,clk,func,u_chan1,4.00,3.986,0.014,phy_cle,slow,0.00,0.170,0.170,phy_cle,fast,3.852,0.127,nfc-strip-banks (96b6ead)
phy_cle,output,clk,func,u_chan2,4.00,3.971,0.029,phy_cle,slow,0.00,0.162,0.162,phy_cle,fast,3.921,0.173,nfc-strip-banks (96b6ead)
phy_cle,output,clk,func,u_chan3,4.00,3.989,0.011,phy_cle,slow,0.00,0.170,0.170,phy_cle,fast,3.932,0.180,nfc-strip-banks (96b6ead)
phy_ddr,output,clk,func,u_chan0,4.00,4.002,-0.002,phy_ddr,slow,0.00,0.172,0.172,phy_ddr,fast,3.761,0.079,nfc-strip-banks (96b6ead)
phy_ddr,output,clk,func,u_chan1,4.00,3.979,0.021,phy_ddr,slow,0.00,0.169,0.169,phy_ddr,fast,3.841,0.126,nfc-strip-banks (96b6ead)
phy_ddr,output,clk,func,u_chan2,4.00,3.964,0.036,phy_ddr,slow,0.00,0.161,0.161,phy_ddr,fast,3.910,0.172,nfc-strip-banks (96b6ead)
phy_ddr,output,clk,func,u_chan3,4.00,3.982,0.018,phy_ddr,slow,0.00,0.169,0.169,phy_ddr,fast,3.921,0.179,nfc-strip-banks (96b6ead)
phy_din,input,clk,func,u_chan0,4.40,4.043,0.357,phy_din[7],slow,-0.10,-0.072,0.028,phy_din[5],slow,4.285,0.071,nfc-strip-banks (96b6ead)
phy_din,input,clk,func,u_chan1,4.40,4.066,0.334,phy_din[7],slow,-0.10,-0.049,0.051,phy_din[5],slow,4.206,0.024,nfc-strip-banks (96b6ead)
phy_din,input,clk,func,u_chan2,4.40,4.081,0.319,phy_din[7],slow,-0.10,-0.034,0.066,phy_din[6],slow,4.137,-0.042,nfc-strip-banks (96b6ead)
phy_din,input,clk,func,u_chan3,4.40,4.063,0.337,phy_din[7],slow,-0.10,-0.052,0.048,phy_din[6],slow,4.125,-0.053,nfc-strip-banks (96b6ead)
phy_din_valid,input,clk,func,u_chan0,4.40,4.039,0.361,phy_din_valid,slow,-0.10,-0.072,0.028,phy_din_valid,slow,4.281,0.071,nfc-strip-banks (96b6ead)
phy_din_valid,input,clk,func,u_chan1,4.40,4.062,0.338,phy_din_valid,slow,-0.10,-0.048,0.052,phy_din_valid,slow,4.201,0.024,nfc-strip-banks (96b6ead)
phy_din_valid,input,clk,func,u_chan2,4.40,4.077,0.323,phy_din_valid,slow,-0.10,-0.034,0.066,phy_din_valid,slow,4.132,-0.042,nfc-strip-banks (96b6ead)
phy_din_valid,input,clk,func,u_chan3,4.40,4.059,0.341,phy_din_valid,slow,-0.10,-0.052,0.048,phy_din_valid,slow,4.121,-0.053,nfc-strip-banks (96b6ead)
phy_dout,output,clk,func,u_chan0,4.00,4.008,-0.008,phy_dout[2],slow,0.00,0.172,0.172,phy_dout[7],fast,3.766,0.079,nfc-strip-banks (96b6ead)
phy_dout,output,clk,func,u_chan1,4.00,3.986,0.014,phy_dout[2],slow,0.00,0.169,0.169,phy_dout[7],fast,3.847,0.126,nfc-strip-banks (96b6ead)
phy_dout,output,clk,func,u_chan2,4.00,3.969,0.031,phy_dout[3],slow,0.00,0.161,0.161,phy_dout[7],fast,3.915,0.172,nfc-strip-banks (96b6ead)
phy_dout,output,clk,func,u_chan3,4.00,3.987,0.013,phy_dout[3],slow,0.00,0.169,0.169,phy_dout[7],fast,3.926,0.179,nfc-strip-banks (96b6ead)
phy_dout_valid,output,clk,func,u_chan0,4.00,4.003,-0.003,phy_dout_valid,slow,0.00,0.172,0.172,phy_dout_valid,fast,3.762,0.079,nfc-strip-banks (96b6ead)
phy_dout_valid,output,clk,func,u_chan1,4.00,3.979,0.021,phy_dout_valid,slow,0.00,0.169,0.169,phy_dout_valid,fast,3.841,0.126,nfc-strip-banks (96b6ead)
phy_dout_valid,output,clk,func,u_chan2,4.00,3.965,0.035,phy_dout_valid,slow,0.00,0.161,0.161,phy_dout_valid,fast,3.911,0.172,nfc-strip-banks (96b6ead)
phy_dout_valid,output,clk,func,u_chan3,4.00,3.983,0.017,phy_dout_valid,slow,0.00,0.169,0.169,phy_dout_valid,fast,3.922,0.179,nfc-strip-banks (96b6ead)
phy_rb_n,input,clk,func,u_chan0,4.40,4.041,0.359,phy_rb_n[2],slow,-0.10,-0.071,0.029,phy_rb_n[3],slow,4.283,0.071,nfc-strip-banks (96b6ead)
phy_rb_n,input,clk,func,u_chan1,4.40,4.065,0.335,phy_rb_n[0],slow,-0.10,-0.048,0.052,phy_rb_n[3],slow,4.204,0.024,nfc-strip-banks (96b6ead)
phy_rb_n,input,clk,func,u_chan2,4.40,4.079,0.321,phy_rb_n[0],slow,-0.10,-0.034,0.066,phy_rb_n[1],slow,4.135,-0.042,nfc-strip-banks (96b6ead)
phy_rb_n,input,clk,func,u_chan3,4.40,4.061,0.339,phy_rb_n[0],slow,-0.10,-0.051,0.049,phy_rb_n[3],slow,4.123,-0.052,nfc-strip-banks (96b6ead)
phy_rd_req,output,clk,func,u_chan0,4.00,4.006,-0.006,phy_rd_req,slow,0.00,0.172,0.172,phy_rd_req,fast,3.763,0.079,nfc-strip-banks (96b6ead)
phy_rd_req,output,clk,func,u_chan1,4.00,3.983,0.017,phy_rd_req,slow,0.00,0.169,0.169,phy_rd_req,fast,3.843,0.126,nfc-strip-banks (96b6ead)
phy_rd_req,output,clk,func,u_chan2,4.00,3.968,0.032,phy_rd_req,slow,0.00,0.161,0.161,phy_rd_req,fast,3.912,0.172,nfc-strip-banks (96b6ead)
phy_rd_req,output,clk,func,u_chan3,4.00,3.986,0.014,phy_rd_req,slow,0.00,0.169,0.169,phy_rd_req,fast,3.923,0.179,nfc-strip-banks (96b6ead)
phy_wr_n,output,clk,func,u_chan0,4.00,4.006,-0.006,phy_wr_n,slow,0.00,0.172,0.172,phy_wr_n,fast,3.765,0.079,nfc-strip-banks (96b6ead)
phy_wr_n,output,clk,func,u_chan1,4.00,3.983,0.017,phy_wr_n,slow,0.00,0.169,0.169,phy_wr_n,fast,3.845,0.126,nfc-strip-banks (96b6ead)
phy_wr_n,output,clk,func,u_chan2,4.00,3.968,0.032,phy_wr_n,slow,0.00,0.161,0.161,phy_wr_n,fast,3.914,0.172,nfc-strip-banks (96b6ead)
phy_wr_n,output,clk,func,u_chan3,4.00,3.986,0.014,phy_wr_n,slow,0.00,0.169,0.169,phy_wr_n,fast,3.925,0.179,nfc-strip-banks (96b6ead)
rd_credit,input,clk,func,u_chan0,4.25,0.539,3.711,rd_credit,slow,0.00,0.074,0.074,rd_credit,fast,0.814,0.218,nfc-strip-banks (96b6ead)
rd_credit,input,clk,func,u_chan1,4.25,0.673,3.577,rd_credit,slow,0.00,0.119,0.119,rd_credit,fast,0.818,0.191,nfc-strip-banks (96b6ead)
rd_credit,input,clk,func,u_chan2,4.25,0.341,3.909,rd_credit,slow,0.00,0.022,0.022,rd_credit,slow,0.996,0.284,nfc-strip-banks (96b6ead)
rd_credit,input,clk,func,u_chan3,4.25,0.543,3.707,rd_credit,slow,0.00,0.088,0.088,rd_credit,fast,1.839,0.571,nfc-strip-banks (96b6ead)
rd_data,output,clk,func,u_chan0,4.25,0.292,3.958,rd_data[25],slow,-0.40,0.040,0.440,rd_data[54],fast,1.553,0.052,nfc-strip-banks (96b6ead)
rd_data,output,clk,func,u_chan1,4.25,0.267,3.983,rd_data[50],slow,-0.40,0.027,0.427,rd_data[63],fast,0.212,-0.052,nfc-strip-banks (96b6ead)
rd_data,output,clk,func,u_chan2,4.25,0.915,3.335,rd_data[23],slow,-0.40,0.095,0.495,rd_data[17],fast,0.059,-0.042,nfc-strip-banks (96b6ead)
rd_data,output,clk,func,u_chan3,4.25,0.448,3.802,rd_data[53],slow,-0.40,0.066,0.466,rd_data[18],fast,1.246,-0.126,nfc-strip-banks (96b6ead)
rd_header,output,clk,func,u_chan0,4.25,0.290,3.960,rd_header,slow,-0.40,0.046,0.446,rd_header,fast,1.079,0.267,nfc-strip-banks (96b6ead)
rd_header,output,clk,func,u_chan1,4.25,0.258,3.992,rd_header,slow,-0.40,0.032,0.432,rd_header,fast,0.204,-0.047,nfc-strip-banks (96b6ead)
rd_header,output,clk,func,u_chan2,4.25,0.390,3.860,rd_header,slow,-0.40,0.107,0.507,rd_header,fast,0.049,-0.037,nfc-strip-banks (96b6ead)
rd_header,output,clk,func,u_chan3,4.25,0.446,3.804,rd_header,slow,-0.40,0.127,0.527,rd_header,fast,0.438,-0.125,nfc-strip-banks (96b6ead)
rd_last,output,clk,func,u_chan0,4.25,,,,,-0.4,,,,,,,nfc-strip-banks (96b6ead)
rd_last,output,clk,func,u_chan1,4.25,,,,,-0.4,,,,,,,nfc-strip-banks (96b6ead)
rd_last,output,clk,func,u_chan2,4.25,,,,,-0.4,,,,,,,nfc-strip-banks (96b6ead)
rd_last,output,clk,func,u_chan3,4.25,,,,,-0.4,,,,,,,nfc-strip-banks (96b6ead)
rd_valid,output,clk,func,u_chan0,4.25,0.908,3.342,rd_valid,slow,-0.40,0.131,0.531,rd_valid,fast,1.770,0.118,nfc-strip-banks (96b6ead)
rd_valid,output,clk,func,u_chan1,4.25,0.804,3.446,rd_valid,slow,-0.40,0.143,0.543,rd_valid,fast,0.658,-0.085,nfc-strip-banks (96b6ead)
rd_valid,output,clk,func,u_chan2,4.25,0.931,3.319,rd_valid,slow,-0.40,0.169,0.569,rd_valid,fast,0.940,0.069,nfc-strip-banks (96b6ead)
rd_valid,output,clk,func,u_chan3,4.25,0.976,3.274,rd_valid,slow,-0.40,0.116,0.516,rd_valid,fast,1.068,0.040,nfc-strip-banks (96b6ead)
ring_in_data,input,ring_clk,func,u_chan0,16.00,0.897,15.103,ring_in_data[1],slow,0.00,0.172,0.172,ring_in_data[2],fast,1.266,0.138,nfc-strip-banks (96b6ead)
ring_in_data,input,ring_clk,func,u_chan1,16.00,2.198,13.802,ring_in_data[4],slow,0.00,0.511,0.511,ring_in_data[2],fast,2.345,0.589,nfc-strip-banks (96b6ead)
ring_in_data,input,ring_clk,func,u_chan2,16.00,2.374,13.626,ring_in_data[7],slow,0.00,0.530,0.530,ring_in_data[0],fast,2.157,0.479,nfc-strip-banks (96b6ead)
ring_in_data,input,ring_clk,func,u_chan3,16.00,2.211,13.789,ring_in_data[7],slow,0.00,0.519,0.519,ring_in_data[6],fast,2.001,0.444,nfc-strip-banks (96b6ead)
ring_in_valid,input,ring_clk,func,u_chan0,16.00,0.819,15.181,ring_in_valid,slow,0.00,0.224,0.224,ring_in_valid,fast,0.618,0.156,nfc-strip-banks (96b6ead)
ring_in_valid,input,ring_clk,func,u_chan1,16.00,2.242,13.758,ring_in_valid,slow,0.00,0.577,0.577,ring_in_valid,fast,2.320,0.634,nfc-strip-banks (96b6ead)
ring_in_valid,input,ring_clk,func,u_chan2,16.00,2.268,13.732,ring_in_valid,slow,0.00,0.600,0.600,ring_in_valid,fast,2.060,0.533,nfc-strip-banks (96b6ead)
ring_in_valid,input,ring_clk,func,u_chan3,16.00,2.150,13.850,ring_in_valid,slow,0.00,0.557,0.557,ring_in_valid,fast,1.809,0.441,nfc-strip-banks (96b6ead)
ring_out_data,output,ring_clk,func,u_chan0,16.00,4.315,11.685,ring_out_data[0],slow,0.00,0.753,0.753,ring_out_data[0],fast,4.474,0.799,nfc-strip-banks (96b6ead)
ring_out_data,output,ring_clk,func,u_chan1,16.00,4.498,11.502,ring_out_data[7],slow,0.00,0.742,0.742,ring_out_data[0],fast,4.362,0.704,nfc-strip-banks (96b6ead)
ring_out_data,output,ring_clk,func,u_chan2,16.00,4.248,11.752,ring_out_data[7],slow,0.00,0.729,0.729,ring_out_data[0],fast,4.054,0.664,nfc-strip-banks (96b6ead)
ring_out_data,output,ring_clk,func,u_chan3,16.00,2.362,13.638,ring_out_data[1],slow,0.00,0.581,0.581,ring_out_data[5],fast,4.841,1.288,nfc-strip-banks (96b6ead)
ring_out_valid,output,ring_clk,func,u_chan0,16.00,6.497,9.503,ring_out_valid,slow,0.00,0.900,0.900,ring_out_valid,fast,6.614,0.948,nfc-strip-banks (96b6ead)
ring_out_valid,output,ring_clk,func,u_chan1,16.00,6.605,9.395,ring_out_valid,slow,0.00,0.915,0.915,ring_out_valid,fast,6.485,0.845,nfc-strip-banks (96b6ead)
ring_out_valid,output,ring_clk,func,u_chan2,16.00,6.406,9.594,ring_out_valid,slow,0.00,0.870,0.870,ring_out_valid,fast,6.132,0.762,nfc-strip-banks (96b6ead)
ring_out_valid,output,ring_clk,func,u_chan3,16.00,1.632,14.368,ring_out_valid,slow,0.00,0.568,0.568,ring_out_valid,fast,4.982,1.427,nfc-strip-banks (96b6ead)
scan_en,input,clk,shift,u_chan0,4.25,,,,,-0.4,,,,,,,nfc-strip-banks (96b6ead)
scan_en,input,clk,shift,u_chan1,4.25,,,,,-0.4,,,,,,,nfc-strip-banks (96b6ead)
scan_en,input,clk,shift,u_chan2,4.25,,,,,-0.4,,,,,,,nfc-strip-banks (96b6ead)
scan_en,input,clk,shift,u_chan3,4.25,,,,,-0.4,,,,,,,nfc-strip-banks (96b6ead)
scan_in,input,clk ring_clk,shift,u_chan0,6.00,5.242,0.758,scan_in[0],slow,-0.40,0.244,0.644,scan_in[3],fast,1.617,0.138,nfc-strip-banks (96b6ead)
scan_in,input,clk ring_clk,shift,u_chan1,6.00,4.824,1.176,scan_in[2],slow,-0.40,0.065,0.465,scan_in[2],fast,1.620,0.196,nfc-strip-banks (96b6ead)
scan_in,input,clk ring_clk,shift,u_chan2,6.00,4.861,1.139,scan_in[3],slow,-0.40,0.095,0.495,scan_in[3],fast,4.835,0.105,nfc-strip-banks (96b6ead)
scan_in,input,clk ring_clk,shift,u_chan3,6.00,5.306,0.694,scan_in[2],slow,-0.40,0.242,0.642,scan_in[0],fast,2.727,0.237,nfc-strip-banks (96b6ead)
scan_out,output,clk ring_clk,shift,u_chan0,6.00,3.881,2.119,scan_out[3],slow,-0.40,-0.036,0.364,scan_out[2],fast,5.595,0.424,nfc-strip-banks (96b6ead)
scan_out,output,clk ring_clk,shift,u_chan1,6.00,2.507,3.493,scan_out[0],slow,-0.40,0.130,0.530,scan_out[2],fast,1.555,-0.345,nfc-strip-banks (96b6ead)
scan_out,output,clk ring_clk,shift,u_chan2,6.00,3.833,2.167,scan_out[3],slow,-0.40,-0.148,0.252,scan_out[2],slow,5.247,-0.043,nfc-strip-banks (96b6ead)
scan_out,output,clk ring_clk,shift,u_chan3,6.00,5.246,0.754,scan_out[3],slow,-0.40,0.115,0.515,scan_out[1],fast,5.785,0.082,nfc-strip-banks (96b6ead)
wr_data,input,clk,func,u_chan0,4.25,0.534,3.716,wr_data[0],slow,0.00,0.030,0.030,wr_data[63],fast,1.085,0.222,nfc-strip-banks (96b6ead)
wr_data,input,clk,func,u_chan1,4.25,0.551,3.699,wr_data[32],slow,0.00,0.068,0.068,wr_data[22],fast,1.326,0.252,nfc-strip-banks (96b6ead)
wr_data,input,clk,func,u_chan2,4.25,0.472,3.778,wr_data[32],slow,0.00,0.048,0.048,wr_data[0],fast,1.156,0.212,nfc-strip-banks (96b6ead)
wr_data,input,clk,func,u_chan3,4.25,0.430,3.820,wr_data[63],slow,0.00,-0.033,-0.033,wr_data[25],slow,0.742,0.051,nfc-strip-banks (96b6ead)
wr_req_buffer,output,clk,func,u_chan0,4.25,0.471,3.779,wr_req_buffer[10],slow,-0.40,0.140,0.540,wr_req_buffer[6],fast,0.037,-0.060,nfc-strip-banks (96b6ead)
wr_req_buffer,output,clk,func,u_chan1,4.25,0.406,3.844,wr_req_buffer[15],slow,-0.40,0.043,0.443,wr_req_buffer[16],fast,-0.098,-0.311,nfc-strip-banks (96b6ead)
wr_req_buffer,output,clk,func,u_chan2,4.25,1.243,3.007,wr_req_buffer[19],slow,-0.40,0.258,0.658,wr_req_buffer[12],fast,-0.013,-0.248,nfc-strip-banks (96b6ead)
wr_req_buffer,output,clk,func,u_chan3,4.25,0.122,4.128,wr_req_buffer[15],slow,-0.40,-0.171,0.229,wr_req_buffer[5],slow,0.903,0.101,nfc-strip-banks (96b6ead)
wr_req_valid,output,clk,func,u_chan0,4.25,0.977,3.273,wr_req_valid,slow,-0.40,0.208,0.608,wr_req_valid,fast,0.877,0.021,nfc-strip-banks (96b6ead)
wr_req_valid,output,clk,func,u_chan1,4.25,0.811,3.439,wr_req_valid,slow,-0.40,0.118,0.518,wr_req_valid,fast,0.305,-0.174,nfc-strip-banks (96b6ead)
wr_req_valid,output,clk,func,u_chan2,4.25,1.281,2.969,wr_req_valid,slow,-0.40,0.267,0.667,wr_req_valid,fast,0.831,0.033,nfc-strip-banks (96b6ead)
wr_req_valid,output,clk,func,u_chan3,4.25,1.420,2.830,wr_req_valid,slow,-0.40,0.353,0.753,wr_req_valid,fast,1.134,0.191,nfc-strip-banks (96b6ead)
wr_valid,input,clk,func,u_chan0,4.25,0.418,3.832,wr_valid,slow,0.00,0.038,0.038,wr_valid,fast,0.903,0.239,nfc-strip-banks (96b6ead)
wr_valid,input,clk,func,u_chan1,4.25,0.747,3.503,wr_valid,slow,0.00,0.137,0.137,wr_valid,fast,1.370,0.387,nfc-strip-banks (96b6ead)
wr_valid,input,clk,func,u_chan2,4.25,0.399,3.851,wr_valid,slow,0.00,0.075,0.075,wr_valid,fast,0.962,0.274,nfc-strip-banks (96b6ead)
wr_valid,input,clk,func,u_chan3,4.25,0.483,3.767,wr_valid,slow,0.00,0.070,0.070,wr_valid,fast,0.665,0.126,nfc-strip-banks (96b6ead)
