r003: partition placed at TAPS 4
================================

The same flow at TAPS 4 gave a core of 79.4 x 159.0 um and WNS -46.3 ps,
TNS -704 ps, just outside the -45 ps allowed at placement. The worst units
were ``u_interp`` (-46 ps), ``u_dsm`` (-41 ps) and ``u_cfir`` (-35 ps). The
interpolator's phase select is the first fix, a registered one-hot select
copied for each rail and half sum.
