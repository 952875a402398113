# ahb_hwrite one M5 track (48 nm) to the right of its DEF position
/^  PIN ahb_hwrite$/,/^  END ahb_hwrite$/s/RECT  67\.728 290\.66 67\.752 291\.06 ;/RECT  67.776 290.66 67.8 291.06 ;/
