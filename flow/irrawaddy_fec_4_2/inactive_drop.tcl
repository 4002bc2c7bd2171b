# the drop of release 4.2, mapped onto the spare kinds
# The inputs come from the registers' QN pins, or from buffers behind them:
# path_q_0 to path_q_3 of the report's path, mask_q_0 to mask_q_15 of
# PATH_MASK, valid_n of report_valid, and reset_n from the west reset's
# tree. Each level of the tree is a 2:1 multiplexer by one bit of the path,
# in an AOI22 or an OAI22, and inverts. The last gate drives the averages'
# gate enable in place of the released one, which is left without a load.
# Bits 0 and 1 of the path come from buffers that feed only scan inputs, so
# they drive the first two levels directly. Bits 2 and 3 come from the
# registers, which also start the loss update's paths, and each takes one
# spare buffer there.
# A gate stands at its anchor's driver, or, anchored west, at the middle of
# the cells that drive its data inputs (a multiplexer's A1 and B1).
set inactive_drop_gates {
  {path_0_low  inv   mask_q_2  {A path_q_0}}
  {path_0_high inv   mask_q_10 {A path_q_0}}
  {path_1      inv   west      {A path_q_1}}
  {path_n_2    buf   west      {A path_q_2}}
  {path_2      inv   west      {A path_n_2}}
  {path_n_3    buf   west      {A path_q_3}}
  {path_3      inv   west      {A path_n_3}}
  {pair_0      aoi22 west      {A1 mask_q_0 A2 path_q_0 B1 mask_q_1 B2 path_0_low}}
  {pair_1      oai22 west      {A1 mask_q_2 A2 path_0_low B1 mask_q_3 B2 path_q_0}}
  {pair_2      aoi22 west      {A1 mask_q_4 A2 path_q_0 B1 mask_q_5 B2 path_0_low}}
  {pair_3      oai22 west      {A1 mask_q_6 A2 path_0_low B1 mask_q_7 B2 path_q_0}}
  {pair_4      aoi22 west      {A1 mask_q_8 A2 path_q_0 B1 mask_q_9 B2 path_0_high}}
  {pair_5      oai22 west      {A1 mask_q_10 A2 path_0_high B1 mask_q_11 B2 path_q_0}}
  {pair_6      aoi22 west      {A1 mask_q_12 A2 path_q_0 B1 mask_q_13 B2 path_0_high}}
  {pair_7      oai22 west      {A1 mask_q_14 A2 path_0_high B1 mask_q_15 B2 path_q_0}}
  {quad_0      aoi22 west      {A1 pair_0 A2 path_q_1 B1 pair_1 B2 path_1}}
  {quad_1      oai22 west      {A1 pair_2 A2 path_1 B1 pair_3 B2 path_q_1}}
  {quad_2      aoi22 west      {A1 pair_4 A2 path_q_1 B1 pair_5 B2 path_1}}
  {quad_3      oai22 west      {A1 pair_6 A2 path_1 B1 pair_7 B2 path_q_1}}
  {octet_0     aoi22 west      {A1 quad_0 A2 path_n_2 B1 quad_1 B2 path_2}}
  {octet_1     oai22 west      {A1 quad_2 A2 path_2 B1 quad_3 B2 path_n_2}}
  {inactive    oai22 west      {A1 octet_0 A2 path_3 B1 octet_1 B2 path_n_3}}
  {enable      oai22 gate      {A1 inactive A2 valid_n B1 reset_n B2 reset_n}}
}
