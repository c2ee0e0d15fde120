# Pins that the release 1.1 change may reconnect
u_core/u_video_out/vid_lv[*]$_DFF_PN0_/D
u_core/u_video_out/vid_lv[*]$_DFF_PN0_/RESET_B
u_core/u_video_out/vid_data[*]$_DFF_PN0_/D
u_core/u_video_out/vid_data[*]$_DFF_PN0_/RESET_B
