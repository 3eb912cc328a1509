VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dnr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 544640 274320 ) ;
ROW ROW_south asap7sc7p5t 2160 2160 N DO 10005 BY 1 STEP 54 0 ;
ROW ROW_north asap7sc7p5t 2160 271890 FS DO 10005 BY 1 STEP 54 0 ;
COMPONENTS 51 ;
    - u_warp.g_bank\[3\].u_sram.u_mem fakeram_256x64 + FIXED ( 2160 2160 ) FN ;
    - u_warp.g_bank\[2\].u_sram.u_mem fakeram_256x64 + FIXED ( 2160 44160 ) FN ;
    - u_warp.g_bank\[1\].u_sram.u_mem fakeram_256x64 + FIXED ( 2160 86160 ) FN ;
    - u_warp.g_bank\[0\].u_sram.u_mem fakeram_256x64 + FIXED ( 2160 128160 ) FN ;
    - u_warp.g_bank\[7\].u_sram.u_mem fakeram_256x64 + FIXED ( 38880 2160 ) N ;
    - u_warp.g_bank\[6\].u_sram.u_mem fakeram_256x64 + FIXED ( 38880 44160 ) N ;
    - u_warp.g_bank\[5\].u_sram.u_mem fakeram_256x64 + FIXED ( 38880 86160 ) N ;
    - u_warp.g_bank\[4\].u_sram.u_mem fakeram_256x64 + FIXED ( 38880 128160 ) N ;
    - u_linebuf.g_bank\[2\].u_sram.u_mem fakeram_256x128 + FIXED ( 55600 2160 ) FN ;
    - u_linebuf.g_bank\[1\].u_sram.u_mem fakeram_256x128 + FIXED ( 55600 86160 ) FN ;
    - u_linebuf.g_bank\[0\].u_sram.u_mem fakeram_256x128 + FIXED ( 55600 170160 ) FN ;
    - u_linebuf.g_bank\[5\].u_sram.u_mem fakeram_256x128 + FIXED ( 92320 2160 ) N ;
    - u_linebuf.g_bank\[4\].u_sram.u_mem fakeram_256x128 + FIXED ( 92320 86160 ) N ;
    - u_linebuf.g_bank\[3\].u_sram.u_mem fakeram_256x128 + FIXED ( 92320 170160 ) N ;
    - u_linebuf.g_bank\[7\].u_sram.u_mem fakeram_256x128 + FIXED ( 109040 2160 ) FN ;
    - u_linebuf.g_bank\[6\].u_sram.u_mem fakeram_256x128 + FIXED ( 109040 86160 ) FN ;
    - u_weights.g_bank\[0\].u_sram.u_mem fakeram_256x128 + FIXED ( 145760 2160 ) N ;
    - u_weights.g_bank\[1\].u_sram.u_mem fakeram_256x128 + FIXED ( 145760 86160 ) N ;
    - u_weights.g_bank\[2\].u_sram.u_mem fakeram_256x128 + FIXED ( 145760 170160 ) N ;
    - u_feed.lump0 case_logic + FIXED ( 164480 2160 ) N ;
    - u_feed.lump1 case_logic + FIXED ( 164480 35401 ) N ;
    - u_feed.lump2 case_logic + FIXED ( 164480 68642 ) N ;
    - u_feed.lump3 case_logic + FIXED ( 164480 101883 ) N ;
    - u_feed.lump4 case_logic + FIXED ( 164480 135125 ) N ;
    - u_feed.lump5 case_logic + FIXED ( 164480 168366 ) N ;
    - u_feed.lump6 case_logic + FIXED ( 164480 201607 ) N ;
    - u_feed.lump7 case_logic + FIXED ( 164480 234848 ) N ;
    - g_tile\[0\].u_tile dnr_tile + FIXED ( 182480 182160 ) N ;
    - g_tile\[1\].u_tile dnr_tile + FIXED ( 242480 182160 ) N ;
    - g_tile\[2\].u_tile dnr_tile + FIXED ( 302480 182160 ) N ;
    - g_tile\[3\].u_tile dnr_tile + FIXED ( 362480 182160 ) N ;
    - g_tile\[4\].u_tile dnr_tile + FIXED ( 422480 182160 ) N ;
    - g_tile\[5\].u_tile dnr_tile + FIXED ( 482480 182160 ) N ;
    - g_tile\[6\].u_tile dnr_tile + FIXED ( 482480 92160 ) FN ;
    - g_tile\[7\].u_tile dnr_tile + FIXED ( 422480 92160 ) FN ;
    - g_tile\[8\].u_tile dnr_tile + FIXED ( 362480 92160 ) FN ;
    - g_tile\[9\].u_tile dnr_tile + FIXED ( 242480 92160 ) FN ;
    - g_tile\[10\].u_tile dnr_tile + FIXED ( 182480 92160 ) FN ;
    - g_tile\[11\].u_tile dnr_tile + FIXED ( 182480 2160 ) N ;
    - g_tile\[12\].u_tile dnr_tile + FIXED ( 242480 2160 ) N ;
    - g_tile\[13\].u_tile dnr_tile + FIXED ( 302480 2160 ) N ;
    - g_tile\[14\].u_tile dnr_tile + FIXED ( 362480 2160 ) N ;
    - g_tile\[15\].u_tile dnr_tile + FIXED ( 422480 2160 ) N ;
    - u_seq.chain16_0 SDFHx1_ASAP7_75t_R + PLACED ( 106160 271890 ) N ;
    - u_seq.chain16_1 SDFHx1_ASAP7_75t_R + PLACED ( 108160 271890 ) N ;
    - u_seq.chain17_0 SDFHx1_ASAP7_75t_R + PLACED ( 110160 271890 ) N ;
    - u_seq.chain17_1 SDFHx1_ASAP7_75t_R + PLACED ( 112160 271890 ) N ;
    - u_seq.chain18_0 SDFHx1_ASAP7_75t_R + PLACED ( 114160 271890 ) N ;
    - u_seq.chain18_1 SDFHx1_ASAP7_75t_R + PLACED ( 116160 271890 ) N ;
    - u_seq.chain19_0 SDFHx1_ASAP7_75t_R + PLACED ( 118160 271890 ) N ;
    - u_seq.chain19_1 SDFHx1_ASAP7_75t_R + PLACED ( 120160 271890 ) N ;
END COMPONENTS
PINS 124 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M7 ( -272 0 ) ( 272 274320 ) + FIXED ( 3660 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER M7 ( -272 0 ) ( 272 274320 ) + FIXED ( 9060 0 ) N ;
    - s_pix_tdata[0] + NET s_pix_tdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 182160 ) N ;
    - s_pix_tdata[31] + NET s_pix_tdata[31] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 182640 ) N ;
    - s_pix_tvalid + NET s_pix_tvalid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 183120 ) N ;
    - s_pix_tready + NET s_pix_tready + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 183600 ) N ;
    - s_pix_tlast + NET s_pix_tlast + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 184080 ) N ;
    - s_pix_tuser + NET s_pix_tuser + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 184560 ) N ;
    - s_hid_tdata[0] + NET s_hid_tdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 185040 ) N ;
    - s_hid_tdata[63] + NET s_hid_tdata[63] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 185520 ) N ;
    - s_hid_tvalid + NET s_hid_tvalid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 186000 ) N ;
    - s_hid_tready + NET s_hid_tready + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 186480 ) N ;
    - s_hid_tlast + NET s_hid_tlast + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 186960 ) N ;
    - s_hid_tuser + NET s_hid_tuser + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 187440 ) N ;
    - s_mv_tdata[0] + NET s_mv_tdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 187920 ) N ;
    - s_mv_tdata[31] + NET s_mv_tdata[31] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 188400 ) N ;
    - s_mv_tvalid + NET s_mv_tvalid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 188880 ) N ;
    - s_mv_tready + NET s_mv_tready + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 189360 ) N ;
    - s_mv_tlast + NET s_mv_tlast + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 189840 ) N ;
    - s_mv_tuser + NET s_mv_tuser + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 190320 ) N ;
    - m_pix_tdata[0] + NET m_pix_tdata[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 544490 4160 ) N ;
    - m_pix_tdata[15] + NET m_pix_tdata[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 544490 4640 ) N ;
    - m_pix_tvalid + NET m_pix_tvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 544490 5120 ) N ;
    - m_pix_tready + NET m_pix_tready + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 544490 5600 ) N ;
    - m_pix_tlast + NET m_pix_tlast + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 544490 6080 ) N ;
    - m_pix_tuser + NET m_pix_tuser + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 544490 6560 ) N ;
    - m_hid_tdata[0] + NET m_hid_tdata[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 544490 7040 ) N ;
    - m_hid_tdata[63] + NET m_hid_tdata[63] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 544490 7520 ) N ;
    - m_hid_tvalid + NET m_hid_tvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 544490 8000 ) N ;
    - m_hid_tready + NET m_hid_tready + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 544490 8480 ) N ;
    - m_hid_tlast + NET m_hid_tlast + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 544490 8960 ) N ;
    - m_hid_tuser + NET m_hid_tuser + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 544490 9440 ) N ;
    - apb_pwdata[31] + NET apb_pwdata[31] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 4160 274170 ) N ;
    - apb_pwdata[30] + NET apb_pwdata[30] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 4640 274170 ) N ;
    - apb_pwdata[29] + NET apb_pwdata[29] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 5120 274170 ) N ;
    - apb_pwdata[28] + NET apb_pwdata[28] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 5600 274170 ) N ;
    - apb_pwdata[27] + NET apb_pwdata[27] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 6080 274170 ) N ;
    - apb_pwdata[26] + NET apb_pwdata[26] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 6560 274170 ) N ;
    - apb_pwdata[25] + NET apb_pwdata[25] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 7040 274170 ) N ;
    - apb_pwdata[24] + NET apb_pwdata[24] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 7520 274170 ) N ;
    - apb_pwdata[23] + NET apb_pwdata[23] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 8000 274170 ) N ;
    - apb_pwdata[22] + NET apb_pwdata[22] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 8480 274170 ) N ;
    - apb_pwdata[21] + NET apb_pwdata[21] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 8960 274170 ) N ;
    - apb_pwdata[20] + NET apb_pwdata[20] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 9440 274170 ) N ;
    - apb_pwdata[19] + NET apb_pwdata[19] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 9920 274170 ) N ;
    - apb_pwdata[18] + NET apb_pwdata[18] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 10400 274170 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 10880 274170 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 11360 274170 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 11840 274170 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 12320 274170 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 12800 274170 ) N ;
    - apb_paddr[11] + NET apb_paddr[11] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 13280 274170 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 13760 274170 ) N ;
    - apb_penable + NET apb_penable + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 14240 274170 ) N ;
    - apb_pwrite + NET apb_pwrite + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 14720 274170 ) N ;
    - apb_pwdata[0] + NET apb_pwdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 15200 274170 ) N ;
    - apb_pwdata[1] + NET apb_pwdata[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 15680 274170 ) N ;
    - apb_pwdata[2] + NET apb_pwdata[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 16160 274170 ) N ;
    - apb_pwdata[3] + NET apb_pwdata[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 16640 274170 ) N ;
    - apb_pwdata[4] + NET apb_pwdata[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 17120 274170 ) N ;
    - apb_pwdata[5] + NET apb_pwdata[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 17600 274170 ) N ;
    - apb_pwdata[6] + NET apb_pwdata[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 18080 274170 ) N ;
    - apb_pwdata[7] + NET apb_pwdata[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 18560 274170 ) N ;
    - apb_pwdata[8] + NET apb_pwdata[8] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 19040 274170 ) N ;
    - apb_pwdata[9] + NET apb_pwdata[9] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 19520 274170 ) N ;
    - apb_pwdata[10] + NET apb_pwdata[10] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 20000 274170 ) N ;
    - apb_pwdata[11] + NET apb_pwdata[11] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 20480 274170 ) N ;
    - apb_pwdata[12] + NET apb_pwdata[12] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 20960 274170 ) N ;
    - apb_pwdata[13] + NET apb_pwdata[13] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 21440 274170 ) N ;
    - apb_pwdata[14] + NET apb_pwdata[14] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 21920 274170 ) N ;
    - apb_pwdata[15] + NET apb_pwdata[15] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 22400 274170 ) N ;
    - apb_pwdata[16] + NET apb_pwdata[16] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 22880 274170 ) N ;
    - apb_pwdata[17] + NET apb_pwdata[17] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 23360 274170 ) N ;
    - apb_pstrb[0] + NET apb_pstrb[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 23840 274170 ) N ;
    - apb_pstrb[3] + NET apb_pstrb[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 24320 274170 ) N ;
    - apb_pprot[0] + NET apb_pprot[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 24800 274170 ) N ;
    - apb_pprot[2] + NET apb_pprot[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 25280 274170 ) N ;
    - apb_pready + NET apb_pready + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 25760 274170 ) N ;
    - apb_pslverr + NET apb_pslverr + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 26240 274170 ) N ;
    - apb_irq + NET apb_irq + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 26720 274170 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 27200 274170 ) N ;
    - apb_prdata[31] + NET apb_prdata[31] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 27680 274170 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 28160 274170 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 28640 274170 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 29120 274170 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 29600 274170 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 30080 274170 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 30560 274170 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 31040 274170 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 31520 274170 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 32000 274170 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 32480 274170 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 32960 274170 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 33440 274170 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 33920 274170 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 34400 274170 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 34880 274170 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 35360 274170 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 35840 274170 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 36320 274170 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 36800 274170 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 37280 274170 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 37760 274170 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 38240 274170 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 38720 274170 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 39200 274170 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 39680 274170 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 40160 274170 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 40640 274170 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 41120 274170 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 41600 274170 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 42080 274170 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 42560 274170 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 43040 274170 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 43520 274170 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 44000 274170 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 44480 274170 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 44960 274170 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 45440 274170 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 45920 274170 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 46400 274170 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 46880 274170 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 47360 274170 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 47840 274170 ) N ;
END PINS
BLOCKAGES 22 ;
    - PLACEMENT RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER V0 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER M1 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER V1 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER M2 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER V2 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER M3 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER V3 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER M4 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER V4 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER M5 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER V5 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER M6 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER V6 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER M7 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER M7 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER V7 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER M8 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER V8 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER M9 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER V9 RECT ( 304980 109660 ) ( 349980 154660 ) ;
    - LAYER Pad RECT ( 304980 109660 ) ( 349980 154660 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 3660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 14460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 25260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 36060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 46860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 57660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 68460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 79260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 90060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 100860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 111660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 122460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 133260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 144060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 154860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 165660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 176460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 187260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 198060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 208860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 219660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 230460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 241260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 252060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 262860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 273660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 284460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 295260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 306060 0 ) ( * 109560 )
      NEW M7 544 + SHAPE STRIPE ( 306060 154760 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 316860 0 ) ( * 109560 )
      NEW M7 544 + SHAPE STRIPE ( 316860 154760 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 327660 0 ) ( * 109560 )
      NEW M7 544 + SHAPE STRIPE ( 327660 154760 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 338460 0 ) ( * 109560 )
      NEW M7 544 + SHAPE STRIPE ( 338460 154760 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 349260 0 ) ( * 109560 )
      NEW M7 544 + SHAPE STRIPE ( 349260 154760 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 360060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 370860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 381660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 392460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 403260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 414060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 424860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 435660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 446460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 457260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 468060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 478860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 489660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 500460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 511260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 522060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 532860 0 ) ( * 274320 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 9060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 19860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 30660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 41460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 52260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 63060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 73860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 84660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 95460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 106260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 117060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 127860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 138660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 149460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 160260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 171060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 181860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 192660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 203460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 214260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 225060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 235860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 246660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 257460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 268260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 279060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 289860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 300660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 311460 0 ) ( * 109560 )
      NEW M7 544 + SHAPE STRIPE ( 311460 154760 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 322260 0 ) ( * 109560 )
      NEW M7 544 + SHAPE STRIPE ( 322260 154760 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 333060 0 ) ( * 109560 )
      NEW M7 544 + SHAPE STRIPE ( 333060 154760 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 343860 0 ) ( * 109560 )
      NEW M7 544 + SHAPE STRIPE ( 343860 154760 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 354660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 365460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 376260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 387060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 397860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 408660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 419460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 430260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 441060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 451860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 462660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 473460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 484260 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 495060 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 505860 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 516660 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 527460 0 ) ( * 274320 )
      NEW M7 544 + SHAPE STRIPE ( 538260 0 ) ( * 274320 ) ;
END SPECIALNETS
NETS 126 ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_tile\[0\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[0] ( g_tile\[0\].u_tile scan_out ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( g_tile\[0\].u_tile scan_en ) ( g_tile\[1\].u_tile scan_en ) ( g_tile\[2\].u_tile scan_en ) ( g_tile\[3\].u_tile scan_en ) ( g_tile\[4\].u_tile scan_en ) ( g_tile\[5\].u_tile scan_en ) ( g_tile\[6\].u_tile scan_en ) ( g_tile\[7\].u_tile scan_en ) ( g_tile\[8\].u_tile scan_en ) ( g_tile\[9\].u_tile scan_en ) ( g_tile\[10\].u_tile scan_en ) ( g_tile\[11\].u_tile scan_en ) ( g_tile\[12\].u_tile scan_en ) ( g_tile\[13\].u_tile scan_en ) ( g_tile\[14\].u_tile scan_en ) ( g_tile\[15\].u_tile scan_en ) ( u_seq.chain16_0 SE ) ( u_seq.chain16_1 SE ) ( u_seq.chain17_0 SE ) ( u_seq.chain17_1 SE ) ( u_seq.chain18_0 SE ) ( u_seq.chain18_1 SE ) ( u_seq.chain19_0 SE ) ( u_seq.chain19_1 SE ) ( PIN scan_en ) + USE SIGNAL ;
    - clk ( g_tile\[0\].u_tile clk ) ( g_tile\[1\].u_tile clk ) ( g_tile\[2\].u_tile clk ) ( g_tile\[3\].u_tile clk ) ( g_tile\[4\].u_tile clk ) ( g_tile\[5\].u_tile clk ) ( g_tile\[6\].u_tile clk ) ( g_tile\[7\].u_tile clk ) ( g_tile\[8\].u_tile clk ) ( g_tile\[9\].u_tile clk ) ( g_tile\[10\].u_tile clk ) ( g_tile\[11\].u_tile clk ) ( g_tile\[12\].u_tile clk ) ( g_tile\[13\].u_tile clk ) ( g_tile\[14\].u_tile clk ) ( g_tile\[15\].u_tile clk ) ( u_seq.chain16_0 CLK ) ( u_seq.chain16_1 CLK ) ( u_seq.chain17_0 CLK ) ( u_seq.chain17_1 CLK ) ( u_seq.chain18_0 CLK ) ( u_seq.chain18_1 CLK ) ( u_seq.chain19_0 CLK ) ( u_seq.chain19_1 CLK ) ( PIN clk ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( g_tile\[1\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[1] ( g_tile\[1\].u_tile scan_out ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( g_tile\[2\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[2] ( g_tile\[2\].u_tile scan_out ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( g_tile\[3\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[3] ( g_tile\[3\].u_tile scan_out ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( g_tile\[4\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[4] ( g_tile\[4\].u_tile scan_out ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( g_tile\[5\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[5] ( g_tile\[5\].u_tile scan_out ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( g_tile\[6\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[6] ( g_tile\[6\].u_tile scan_out ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( g_tile\[7\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[7] ( g_tile\[7\].u_tile scan_out ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( g_tile\[8\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[8] ( g_tile\[8\].u_tile scan_out ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( g_tile\[9\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[9] ( g_tile\[9\].u_tile scan_out ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( g_tile\[10\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[10] ( g_tile\[10\].u_tile scan_out ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( g_tile\[11\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[11] ( g_tile\[11\].u_tile scan_out ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( g_tile\[12\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[12] ( g_tile\[12\].u_tile scan_out ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( g_tile\[13\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[13] ( g_tile\[13\].u_tile scan_out ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( g_tile\[14\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[14] ( g_tile\[14\].u_tile scan_out ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( g_tile\[15\].u_tile scan_in ) + USE SIGNAL ;
    - scan_out[15] ( g_tile\[15\].u_tile scan_out ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_seq.chain16_0 SI ) + USE SIGNAL ;
    - u_seq.chain16_0_q ( u_seq.chain16_0 QN ) ( u_seq.chain16_1 SI ) + USE SIGNAL ;
    - scan_out[16] ( u_seq.chain16_1 QN ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_seq.chain17_0 SI ) + USE SIGNAL ;
    - u_seq.chain17_0_q ( u_seq.chain17_0 QN ) ( u_seq.chain17_1 SI ) + USE SIGNAL ;
    - scan_out[17] ( u_seq.chain17_1 QN ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_seq.chain18_0 SI ) + USE SIGNAL ;
    - u_seq.chain18_0_q ( u_seq.chain18_0 QN ) ( u_seq.chain18_1 SI ) + USE SIGNAL ;
    - scan_out[18] ( u_seq.chain18_1 QN ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_seq.chain19_0 SI ) + USE SIGNAL ;
    - u_seq.chain19_0_q ( u_seq.chain19_0 QN ) ( u_seq.chain19_1 SI ) + USE SIGNAL ;
    - scan_out[19] ( u_seq.chain19_1 QN ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - s_pix_tdata[0] ( PIN s_pix_tdata[0] ) + USE SIGNAL ;
    - s_pix_tdata[31] ( PIN s_pix_tdata[31] ) + USE SIGNAL ;
    - s_pix_tvalid ( PIN s_pix_tvalid ) + USE SIGNAL ;
    - s_pix_tready ( PIN s_pix_tready ) + USE SIGNAL ;
    - s_pix_tlast ( PIN s_pix_tlast ) + USE SIGNAL ;
    - s_pix_tuser ( PIN s_pix_tuser ) + USE SIGNAL ;
    - s_hid_tdata[0] ( PIN s_hid_tdata[0] ) + USE SIGNAL ;
    - s_hid_tdata[63] ( PIN s_hid_tdata[63] ) + USE SIGNAL ;
    - s_hid_tvalid ( PIN s_hid_tvalid ) + USE SIGNAL ;
    - s_hid_tready ( PIN s_hid_tready ) + USE SIGNAL ;
    - s_hid_tlast ( PIN s_hid_tlast ) + USE SIGNAL ;
    - s_hid_tuser ( PIN s_hid_tuser ) + USE SIGNAL ;
    - s_mv_tdata[0] ( PIN s_mv_tdata[0] ) + USE SIGNAL ;
    - s_mv_tdata[31] ( PIN s_mv_tdata[31] ) + USE SIGNAL ;
    - s_mv_tvalid ( PIN s_mv_tvalid ) + USE SIGNAL ;
    - s_mv_tready ( PIN s_mv_tready ) + USE SIGNAL ;
    - s_mv_tlast ( PIN s_mv_tlast ) + USE SIGNAL ;
    - s_mv_tuser ( PIN s_mv_tuser ) + USE SIGNAL ;
    - m_pix_tdata[0] ( PIN m_pix_tdata[0] ) + USE SIGNAL ;
    - m_pix_tdata[15] ( PIN m_pix_tdata[15] ) + USE SIGNAL ;
    - m_pix_tvalid ( PIN m_pix_tvalid ) + USE SIGNAL ;
    - m_pix_tready ( PIN m_pix_tready ) + USE SIGNAL ;
    - m_pix_tlast ( PIN m_pix_tlast ) + USE SIGNAL ;
    - m_pix_tuser ( PIN m_pix_tuser ) + USE SIGNAL ;
    - m_hid_tdata[0] ( PIN m_hid_tdata[0] ) + USE SIGNAL ;
    - m_hid_tdata[63] ( PIN m_hid_tdata[63] ) + USE SIGNAL ;
    - m_hid_tvalid ( PIN m_hid_tvalid ) + USE SIGNAL ;
    - m_hid_tready ( PIN m_hid_tready ) + USE SIGNAL ;
    - m_hid_tlast ( PIN m_hid_tlast ) + USE SIGNAL ;
    - m_hid_tuser ( PIN m_hid_tuser ) + USE SIGNAL ;
    - apb_pwdata[31] ( PIN apb_pwdata[31] ) + USE SIGNAL ;
    - apb_pwdata[30] ( PIN apb_pwdata[30] ) + USE SIGNAL ;
    - apb_pwdata[29] ( PIN apb_pwdata[29] ) + USE SIGNAL ;
    - apb_pwdata[28] ( PIN apb_pwdata[28] ) + USE SIGNAL ;
    - apb_pwdata[27] ( PIN apb_pwdata[27] ) + USE SIGNAL ;
    - apb_pwdata[26] ( PIN apb_pwdata[26] ) + USE SIGNAL ;
    - apb_pwdata[25] ( PIN apb_pwdata[25] ) + USE SIGNAL ;
    - apb_pwdata[24] ( PIN apb_pwdata[24] ) + USE SIGNAL ;
    - apb_pwdata[23] ( PIN apb_pwdata[23] ) + USE SIGNAL ;
    - apb_pwdata[22] ( PIN apb_pwdata[22] ) + USE SIGNAL ;
    - apb_pwdata[21] ( PIN apb_pwdata[21] ) + USE SIGNAL ;
    - apb_pwdata[20] ( PIN apb_pwdata[20] ) + USE SIGNAL ;
    - apb_pwdata[19] ( PIN apb_pwdata[19] ) + USE SIGNAL ;
    - apb_pwdata[18] ( PIN apb_pwdata[18] ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - pclk ( PIN pclk ) + USE SIGNAL ;
    - presetn ( PIN presetn ) + USE SIGNAL ;
    - apb_paddr[0] ( PIN apb_paddr[0] ) + USE SIGNAL ;
    - apb_paddr[11] ( PIN apb_paddr[11] ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) + USE SIGNAL ;
    - apb_penable ( PIN apb_penable ) + USE SIGNAL ;
    - apb_pwrite ( PIN apb_pwrite ) + USE SIGNAL ;
    - apb_pwdata[0] ( PIN apb_pwdata[0] ) + USE SIGNAL ;
    - apb_pwdata[1] ( PIN apb_pwdata[1] ) + USE SIGNAL ;
    - apb_pwdata[2] ( PIN apb_pwdata[2] ) + USE SIGNAL ;
    - apb_pwdata[3] ( PIN apb_pwdata[3] ) + USE SIGNAL ;
    - apb_pwdata[4] ( PIN apb_pwdata[4] ) + USE SIGNAL ;
    - apb_pwdata[5] ( PIN apb_pwdata[5] ) + USE SIGNAL ;
    - apb_pwdata[6] ( PIN apb_pwdata[6] ) + USE SIGNAL ;
    - apb_pwdata[7] ( PIN apb_pwdata[7] ) + USE SIGNAL ;
    - apb_pwdata[8] ( PIN apb_pwdata[8] ) + USE SIGNAL ;
    - apb_pwdata[9] ( PIN apb_pwdata[9] ) + USE SIGNAL ;
    - apb_pwdata[10] ( PIN apb_pwdata[10] ) + USE SIGNAL ;
    - apb_pwdata[11] ( PIN apb_pwdata[11] ) + USE SIGNAL ;
    - apb_pwdata[12] ( PIN apb_pwdata[12] ) + USE SIGNAL ;
    - apb_pwdata[13] ( PIN apb_pwdata[13] ) + USE SIGNAL ;
    - apb_pwdata[14] ( PIN apb_pwdata[14] ) + USE SIGNAL ;
    - apb_pwdata[15] ( PIN apb_pwdata[15] ) + USE SIGNAL ;
    - apb_pwdata[16] ( PIN apb_pwdata[16] ) + USE SIGNAL ;
    - apb_pwdata[17] ( PIN apb_pwdata[17] ) + USE SIGNAL ;
    - apb_pstrb[0] ( PIN apb_pstrb[0] ) + USE SIGNAL ;
    - apb_pstrb[3] ( PIN apb_pstrb[3] ) + USE SIGNAL ;
    - apb_pprot[0] ( PIN apb_pprot[0] ) + USE SIGNAL ;
    - apb_pprot[2] ( PIN apb_pprot[2] ) + USE SIGNAL ;
    - apb_pready ( PIN apb_pready ) + USE SIGNAL ;
    - apb_pslverr ( PIN apb_pslverr ) + USE SIGNAL ;
    - apb_irq ( PIN apb_irq ) + USE SIGNAL ;
    - apb_prdata[0] ( PIN apb_prdata[0] ) + USE SIGNAL ;
    - apb_prdata[31] ( PIN apb_prdata[31] ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
END NETS
END DESIGN
