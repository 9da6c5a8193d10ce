# M8 and M9 have no resistance in the platform's estimate, and the drop
# analysis of the final report stops on them (PSM-0021). The values are the
# extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
