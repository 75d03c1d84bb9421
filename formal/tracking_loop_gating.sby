# Clock gating proof for the tracking loop's status registers, by k-induction (make prove;
# formal/tracking_loop_gating.sv says what it shows). The RTL paths are relative to this file's folder.
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang tracking_loop.v tracking_loop_gating.sv --top tracking_loop_gating -D FORMAL
prep -top tracking_loop_gating

[files]
../rtl/tracking_loop.v
tracking_loop_gating.sv
