.SUBCKT npu_pll ref_clk rst enable ref_div[3] ref_div[2] ref_div[1] ref_div[0]
+ fb_div[7] fb_div[6] fb_div[5] fb_div[4] fb_div[3] fb_div[2] fb_div[1] fb_div[0]
+ clk_out lock VDD_PLL VSS
*.PININFO ref_clk:I rst:I enable:I ref_div[3]:I ref_div[2]:I ref_div[1]:I ref_div[0]:I
*.PININFO fb_div[7]:I fb_div[6]:I fb_div[5]:I fb_div[4]:I fb_div[3]:I fb_div[2]:I fb_div[1]:I fb_div[0]:I
*.PININFO clk_out:O lock:O VDD_PLL:B VSS:B
.ENDS npu_pll
