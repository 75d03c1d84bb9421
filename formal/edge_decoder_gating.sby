# Clock gating proof for the edge decoder, by k-induction (make prove; formal/edge_decoder_gating.sv says what it
# shows). The RTL paths are relative to this file's folder.
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang edge_decoder.v sync_cell.v edge_decoder_gating.sv --top edge_decoder_gating -D FORMAL
prep -top edge_decoder_gating

[files]
../rtl/edge_decoder.v
../rtl/sync_cell.v
edge_decoder_gating.sv
