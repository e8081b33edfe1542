# Well taps and endcaps
tapcell -distance $tap_distance -tapcell_master TAPCELL$cell_suffix -endcap_master TAPCELL$cell_suffix
