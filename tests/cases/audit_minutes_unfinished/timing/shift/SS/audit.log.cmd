cd build/signoff/lrn_top-shift/timing/shift/SS && openroad -no_splash -no_init -threads 1 -exit audit.tcl
