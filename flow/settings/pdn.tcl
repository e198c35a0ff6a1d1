# PDN
set pdn_topmetal1_width 4.0
set pdn_topmetal1_pitch 75.6
set pdn_macro_metal5_width 2.2
set pdn_macro_metal5_pitch 20.16
