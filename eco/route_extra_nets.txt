net7782
net7906
net8031
u_canceller_x._9369_
u_canceller_y._7729_
u_freq_detector._8896_
