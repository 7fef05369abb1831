# cells added by repair, the clock tree or fill join the supply nets
global_connect
