# written by scripts/rc_fit/rc_fit.py: fitted from run B3, slow corner

# layers, kohm/um and pF/um
set_layer_rc -corner slow -layer Metal1 -resistance 6.87500E-04 -capacitance 6.87840E-05  ;# not fitted
set_layer_rc -corner slow -layer Metal2 -resistance 4.36976E-04 -capacitance 1.50542E-04
set_layer_rc -corner slow -layer Metal3 -resistance 4.40994E-04 -capacitance 1.85065E-04
set_layer_rc -corner slow -layer Metal4 -resistance 4.33778E-04 -capacitance 1.47748E-04
set_layer_rc -corner slow -layer Metal5 -resistance 4.40530E-04 -capacitance 1.83869E-04
set_layer_rc -corner slow -layer TopMetal1 -resistance 1.12349E-05 -capacitance 1.08907E-04

# vias, kohm
set_layer_rc -corner slow -via Via1 -resistance 2.00903E-02
set_layer_rc -corner slow -via Via2 -resistance 2.00524E-02
set_layer_rc -corner slow -via Via3 -resistance 2.00451E-02
set_layer_rc -corner slow -via Via4 -resistance 2.01178E-02
set_layer_rc -corner slow -via TopVia1 -resistance 3.82588E-03
set_layer_rc -corner slow -via TopVia2 -resistance 2.20000E-03

# placement estimates, over the layers each class uses
set_wire_rc -corner slow -signal -resistance 4.37798E-04 -capacitance 1.70523E-04
set_wire_rc -corner slow -clock -resistance 4.38754E-04 -capacitance 1.66529E-04
