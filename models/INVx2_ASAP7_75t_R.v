// Simulation model of the kit's inverter for the project's own simulations
module INVx2_ASAP7_75t_R (
    output Y,
    input  A
);

    assign Y = ~A;

endmodule
