// Side read buses of the four bank groups, merged for the staging registers
module read_bus
  import calypso_pkg::*;
(
  input  logic [GROUPS-1:0][STRIPE_BITS-1:0] group_data,
  output logic [STRIPE_BITS-1:0] land_data
);

  logic [STRIPE_BITS-1:0] west_bus;
  logic [STRIPE_BITS-1:0] east_bus;

  // Only the group whose capture is valid drives its side bus, so the merge is
  // a plain OR.
  assign west_bus = group_data[0] | group_data[1];
  assign east_bus = group_data[2] | group_data[3];
  assign land_data = west_bus | east_bus;

endmodule
