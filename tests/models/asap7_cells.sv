// behavioural models of the kit cells in the rtl and the final netlist, for the project's own simulations
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// cells of the final netlist, from their Liberty functions, in both threshold flavours of the flow

module AND2x2_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule

module AND2x2_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule

module AND2x4_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule

module AND2x4_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule

module AND2x6_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule

module AND2x6_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule

module AND3x1_ASAP7_75t_R (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A & B & C;
endmodule

module AND3x1_ASAP7_75t_L (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A & B & C;
endmodule

module AND3x2_ASAP7_75t_R (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A & B & C;
endmodule

module AND3x2_ASAP7_75t_L (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A & B & C;
endmodule

module AND3x4_ASAP7_75t_R (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A & B & C;
endmodule

module AND3x4_ASAP7_75t_L (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A & B & C;
endmodule

module AND4x1_ASAP7_75t_R (input logic A, input logic B, input logic C, input logic D, output logic Y);
  assign Y = A & B & C & D;
endmodule

module AND4x1_ASAP7_75t_L (input logic A, input logic B, input logic C, input logic D, output logic Y);
  assign Y = A & B & C & D;
endmodule

module AND4x2_ASAP7_75t_R (input logic A, input logic B, input logic C, input logic D, output logic Y);
  assign Y = A & B & C & D;
endmodule

module AND4x2_ASAP7_75t_L (input logic A, input logic B, input logic C, input logic D, output logic Y);
  assign Y = A & B & C & D;
endmodule

module AND5x1_ASAP7_75t_R (input logic A, input logic B, input logic C, input logic D, input logic E, output logic Y);
  assign Y = A & B & C & D & E;
endmodule

module AND5x1_ASAP7_75t_L (input logic A, input logic B, input logic C, input logic D, input logic E, output logic Y);
  assign Y = A & B & C & D & E;
endmodule

module AND5x2_ASAP7_75t_R (input logic A, input logic B, input logic C, input logic D, input logic E, output logic Y);
  assign Y = A & B & C & D & E;
endmodule

module AND5x2_ASAP7_75t_L (input logic A, input logic B, input logic C, input logic D, input logic E, output logic Y);
  assign Y = A & B & C & D & E;
endmodule

module AO21x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = (A1 & A2) | B;
endmodule

module AO21x1_ASAP7_75t_L (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = (A1 & A2) | B;
endmodule

module AO21x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = (A1 & A2) | B;
endmodule

module AO21x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = (A1 & A2) | B;
endmodule

module AO211x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B, input logic C, output logic Y);
  assign Y = (A1 & A2) | B | C;
endmodule

module AO221x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, input logic C, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2) | C;
endmodule

module AO221x1_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, input logic C, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2) | C;
endmodule

module AO221x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, input logic C, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2) | C;
endmodule

module AO221x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, input logic C, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2) | C;
endmodule

module AO222x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);
endmodule

module AO222x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);
endmodule

module AO22x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AO22x1_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AO22x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AO31x2_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B, output logic Y);
  assign Y = (A1 & A2 & A3) | B;
endmodule

module AO31x2_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B, output logic Y);
  assign Y = (A1 & A2 & A3) | B;
endmodule

module AO32x1_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2);
endmodule

module AO32x1_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2);
endmodule

module AO32x2_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2);
endmodule

module AO32x2_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2);
endmodule

module AO331x1_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | C;
endmodule

module AO331x1_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | C;
endmodule

module AO331x2_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | C;
endmodule

module AO331x2_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | C;
endmodule

module AO332x1_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | (C1 & C2);
endmodule

module AO332x1_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | (C1 & C2);
endmodule

module AO332x2_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | (C1 & C2);
endmodule

module AO332x2_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | (C1 & C2);
endmodule

module AO33x2_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3);
endmodule

module AO33x2_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3);
endmodule

module AOI211x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B, input logic C, output logic Y);
  assign Y = ~((A1 & A2) | B | C);
endmodule

module AOI211x1_ASAP7_75t_L (input logic A1, input logic A2, input logic B, input logic C, output logic Y);
  assign Y = ~((A1 & A2) | B | C);
endmodule

module AOI21x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = ~((A1 & A2) | B);
endmodule

module AOI21x1_ASAP7_75t_L (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = ~((A1 & A2) | B);
endmodule

module AOI221x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, input logic C, output logic Y);
  assign Y = ~((A1 & A2) | (B1 & B2) | C);
endmodule

module AOI221x1_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, input logic C, output logic Y);
  assign Y = ~((A1 & A2) | (B1 & B2) | C);
endmodule

module AOI22x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = ~((A1 & A2) | (B1 & B2));
endmodule

module AOI22x1_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = ~((A1 & A2) | (B1 & B2));
endmodule

module BUFx10_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx10_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx12_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx12_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx12f_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx12f_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx16f_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx16f_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx2_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx2_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx24_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx24_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx3_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx3_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx4_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx4_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx4f_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx4f_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx5_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx5_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx6f_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx6f_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx8_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule

module BUFx8_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = A;
endmodule

module CKINVDCx14_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module CKINVDCx14_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module CKINVDCx16_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module CKINVDCx16_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module CKINVDCx20_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module CKINVDCx20_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module FAx1_ASAP7_75t_R (input logic A, input logic B, input logic CI, output logic CON, output logic SN);
  assign CON = ~((A & B) | (A & CI) | (B & CI));
  assign SN = ~(A ^ B ^ CI);
endmodule

module FAx1_ASAP7_75t_L (input logic A, input logic B, input logic CI, output logic CON, output logic SN);
  assign CON = ~((A & B) | (A & CI) | (B & CI));
  assign SN = ~(A ^ B ^ CI);
endmodule

module INVx1_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx11_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx11_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx13_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx13_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx2_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx2_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx3_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx3_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx4_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx4_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx5_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx5_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx6_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx6_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx8_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module INVx8_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module MAJx2_ASAP7_75t_R (input logic A, input logic B, input logic C, output logic Y);
  assign Y = (A & B) | (A & C) | (B & C);
endmodule

module MAJx2_ASAP7_75t_L (input logic A, input logic B, input logic C, output logic Y);
  assign Y = (A & B) | (A & C) | (B & C);
endmodule

module MAJx3_ASAP7_75t_R (input logic A, input logic B, input logic C, output logic Y);
  assign Y = (A & B) | (A & C) | (B & C);
endmodule

module MAJx3_ASAP7_75t_L (input logic A, input logic B, input logic C, output logic Y);
  assign Y = (A & B) | (A & C) | (B & C);
endmodule

module NAND2x1_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = ~(A & B);
endmodule

module NAND2x1_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = ~(A & B);
endmodule

module NAND2x2_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = ~(A & B);
endmodule

module NAND2x2_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = ~(A & B);
endmodule

module NAND3x1_ASAP7_75t_R (input logic A, input logic B, input logic C, output logic Y);
  assign Y = ~(A & B & C);
endmodule

module NAND3x1_ASAP7_75t_L (input logic A, input logic B, input logic C, output logic Y);
  assign Y = ~(A & B & C);
endmodule

module NAND3x2_ASAP7_75t_R (input logic A, input logic B, input logic C, output logic Y);
  assign Y = ~(A & B & C);
endmodule

module NAND3x2_ASAP7_75t_L (input logic A, input logic B, input logic C, output logic Y);
  assign Y = ~(A & B & C);
endmodule

module NOR2x1_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = ~(A | B);
endmodule

module NOR2x1_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = ~(A | B);
endmodule

module NOR2x2_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = ~(A | B);
endmodule

module NOR2x2_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = ~(A | B);
endmodule

module NOR3x1_ASAP7_75t_R (input logic A, input logic B, input logic C, output logic Y);
  assign Y = ~(A | B | C);
endmodule

module NOR3x1_ASAP7_75t_L (input logic A, input logic B, input logic C, output logic Y);
  assign Y = ~(A | B | C);
endmodule
module NOR3x2_ASAP7_75t_R (input logic A, input logic B, input logic C, output logic Y);
  assign Y = ~(A | B | C);
endmodule
module NOR3x2_ASAP7_75t_L (input logic A, input logic B, input logic C, output logic Y);
  assign Y = ~(A | B | C);
endmodule

module OA211x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B, input logic C, output logic Y);
  assign Y = (A1 | A2) & B & C;
endmodule

module OA211x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B, input logic C, output logic Y);
  assign Y = (A1 | A2) & B & C;
endmodule

module OA21x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = (A1 | A2) & B;
endmodule

module OA21x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = (A1 | A2) & B;
endmodule

module OA221x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, input logic C, output logic Y);
  assign Y = (A1 | A2) & (B1 | B2) & C;
endmodule

module OA221x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, input logic C, output logic Y);
  assign Y = (A1 | A2) & (B1 | B2) & C;
endmodule

module OA222x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 | A2) & (B1 | B2) & (C1 | C2);
endmodule

module OA222x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 | A2) & (B1 | B2) & (C1 | C2);
endmodule

module OA22x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 | A2) & (B1 | B2);
endmodule

module OA22x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 | A2) & (B1 | B2);
endmodule

module OA31x2_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B1, output logic Y);
  assign Y = (A1 | A2 | A3) & B1;
endmodule

module OA31x2_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B1, output logic Y);
  assign Y = (A1 | A2 | A3) & B1;
endmodule

module OA331x1_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & C1;
endmodule

module OA331x1_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & C1;
endmodule

module OA331x2_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & C1;
endmodule

module OA331x2_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & C1;
endmodule

module OA332x1_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & (C1 | C2);
endmodule

module OA332x1_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & (C1 | C2);
endmodule

module OA332x2_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & (C1 | C2);
endmodule

module OA332x2_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & (C1 | C2);
endmodule

module OA33x2_ASAP7_75t_R (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3);
endmodule

module OA33x2_ASAP7_75t_L (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3);
endmodule

module OAI21x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = ~((A1 | A2) & B);
endmodule

module OAI21x1_ASAP7_75t_L (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = ~((A1 | A2) & B);
endmodule

module OAI22x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = ~((A1 | A2) & (B1 | B2));
endmodule

module OAI22x1_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = ~((A1 | A2) & (B1 | B2));
endmodule

module OR2x2_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A | B;
endmodule

module OR2x2_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = A | B;
endmodule

module OR2x4_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A | B;
endmodule

module OR2x4_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = A | B;
endmodule

module OR2x6_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A | B;
endmodule

module OR2x6_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = A | B;
endmodule

module OR3x1_ASAP7_75t_R (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A | B | C;
endmodule

module OR3x1_ASAP7_75t_L (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A | B | C;
endmodule

module OR3x2_ASAP7_75t_R (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A | B | C;
endmodule

module OR3x2_ASAP7_75t_L (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A | B | C;
endmodule

module OR3x4_ASAP7_75t_R (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A | B | C;
endmodule

module OR3x4_ASAP7_75t_L (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A | B | C;
endmodule

module OR4x1_ASAP7_75t_R (input logic A, input logic B, input logic C, input logic D, output logic Y);
  assign Y = A | B | C | D;
endmodule

module OR4x1_ASAP7_75t_L (input logic A, input logic B, input logic C, input logic D, output logic Y);
  assign Y = A | B | C | D;
endmodule

module OR4x2_ASAP7_75t_R (input logic A, input logic B, input logic C, input logic D, output logic Y);
  assign Y = A | B | C | D;
endmodule

module OR4x2_ASAP7_75t_L (input logic A, input logic B, input logic C, input logic D, output logic Y);
  assign Y = A | B | C | D;
endmodule

module OR5x1_ASAP7_75t_R (input logic A, input logic B, input logic C, input logic D, input logic E, output logic Y);
  assign Y = A | B | C | D | E;
endmodule

module OR5x1_ASAP7_75t_L (input logic A, input logic B, input logic C, input logic D, input logic E, output logic Y);
  assign Y = A | B | C | D | E;
endmodule

module OR5x2_ASAP7_75t_R (input logic A, input logic B, input logic C, input logic D, input logic E, output logic Y);
  assign Y = A | B | C | D | E;
endmodule

module OR5x2_ASAP7_75t_L (input logic A, input logic B, input logic C, input logic D, input logic E, output logic Y);
  assign Y = A | B | C | D | E;
endmodule

module TIEHIx1_ASAP7_75t_R (output logic H);
  assign H = 1'b1;
endmodule

module TIEHIx1_ASAP7_75t_L (output logic H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output logic L);
  assign L = 1'b0;
endmodule

module TIELOx1_ASAP7_75t_L (output logic L);
  assign L = 1'b0;
endmodule

module XNOR2x1_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = ~(A ^ B);
endmodule

module XNOR2x1_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = ~(A ^ B);
endmodule

module XNOR2x2_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = ~(A ^ B);
endmodule

module XNOR2x2_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = ~(A ^ B);
endmodule

module XOR2x1_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A ^ B;
endmodule

module XOR2x1_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = A ^ B;
endmodule

module XOR2x2_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A ^ B;
endmodule

module XOR2x2_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = A ^ B;
endmodule

// scan flops, which have only QN

module SDFHx1_ASAP7_75t_R (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN);
  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN);
  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN);
  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN);
  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx1_ASAP7_75t_L (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN);
  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_L (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN);
  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_L (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN);
  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_L (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN);
  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

// SETN low sets the flop and wins over RESETN, as clear_preset_var1 of the Liberty view says

module DFFASRHQNx1_ASAP7_75t_R (input logic CLK, input logic D, input logic RESETN, input logic SETN, output logic QN);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (input logic CLK, input logic D, input logic RESETN, input logic SETN, output logic QN);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule

// lockup latches, open while CLK is low

module DLLx1_ASAP7_75t_R (input logic CLK, input logic D, output logic Q);
  always_latch
    if (!CLK)
      Q = D;
endmodule

module DLLx1_ASAP7_75t_L (input logic CLK, input logic D, output logic Q);
  always_latch
    if (!CLK)
      Q = D;
endmodule

module DLLx2_ASAP7_75t_R (input logic CLK, input logic D, output logic Q);
  always_latch
    if (!CLK)
      Q = D;
endmodule

module DLLx2_ASAP7_75t_L (input logic CLK, input logic D, output logic Q);
  always_latch
    if (!CLK)
      Q = D;
endmodule

module DLLx2_ASAP7_75t_SL (input logic CLK, input logic D, output logic Q);
  always_latch
    if (!CLK)
      Q = D;
endmodule

module DLLx3_ASAP7_75t_R (input logic CLK, input logic D, output logic Q);
  always_latch
    if (!CLK)
      Q = D;
endmodule

module DLLx3_ASAP7_75t_L (input logic CLK, input logic D, output logic Q);
  always_latch
    if (!CLK)
      Q = D;
endmodule

// clock gates

module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx3_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx4_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx5_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx3_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx4_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx5_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

// slvt cells, with the function of their rvt and lvt twins
module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
module INVx1_ASAP7_75t_SL (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
module AO22x2_ASAP7_75t_SL (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
module AND2x2_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule
module AND2x4_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule
module AND2x6_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule
module AND3x1_ASAP7_75t_SL (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A & B & C;
endmodule
module AND3x2_ASAP7_75t_SL (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A & B & C;
endmodule
module AND3x4_ASAP7_75t_SL (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A & B & C;
endmodule
module AND4x1_ASAP7_75t_SL (input logic A, input logic B, input logic C, input logic D, output logic Y);
  assign Y = A & B & C & D;
endmodule
module AND4x2_ASAP7_75t_SL (input logic A, input logic B, input logic C, input logic D, output logic Y);
  assign Y = A & B & C & D;
endmodule
module AND5x1_ASAP7_75t_SL (input logic A, input logic B, input logic C, input logic D, input logic E, output logic Y);
  assign Y = A & B & C & D & E;
endmodule
module AND5x2_ASAP7_75t_SL (input logic A, input logic B, input logic C, input logic D, input logic E, output logic Y);
  assign Y = A & B & C & D & E;
endmodule
module AO21x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = (A1 & A2) | B;
endmodule
module AO21x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = (A1 & A2) | B;
endmodule
module AO211x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic B, input logic C, output logic Y);
  assign Y = (A1 & A2) | B | C;
endmodule
module AO221x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic B1, input logic B2, input logic C, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2) | C;
endmodule
module AO221x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic B1, input logic B2, input logic C, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2) | C;
endmodule
module AO222x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic B1, input logic B2, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);
endmodule
module AO22x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module AO31x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B, output logic Y);
  assign Y = (A1 & A2 & A3) | B;
endmodule
module AO32x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2);
endmodule
module AO32x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2);
endmodule
module AO331x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | C;
endmodule
module AO331x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | C;
endmodule
module AO332x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | (C1 & C2);
endmodule
module AO332x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | (C1 & C2);
endmodule
module AO33x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, output logic Y);
  assign Y = (A1 & A2 & A3) | (B1 & B2 & B3);
endmodule
module AOI211x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic B, input logic C, output logic Y);
  assign Y = ~((A1 & A2) | B | C);
endmodule
module AOI21x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = ~((A1 & A2) | B);
endmodule
module AOI221x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic B1, input logic B2, input logic C, output logic Y);
  assign Y = ~((A1 & A2) | (B1 & B2) | C);
endmodule
module AOI22x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = ~((A1 & A2) | (B1 & B2));
endmodule
module BUFx10_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = A;
endmodule
module BUFx12_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = A;
endmodule
module BUFx12f_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = A;
endmodule
module BUFx16f_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = A;
endmodule
module BUFx2_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = A;
endmodule
module BUFx24_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = A;
endmodule
module BUFx3_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = A;
endmodule
module BUFx4_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = A;
endmodule
module BUFx4f_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = A;
endmodule
module BUFx5_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = A;
endmodule
module BUFx6f_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = A;
endmodule
module BUFx8_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = A;
endmodule
module CKINVDCx16_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = ~A;
endmodule
module CKINVDCx20_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = ~A;
endmodule
module FAx1_ASAP7_75t_SL (input logic A, input logic B, input logic CI, output logic CON, output logic SN);
  assign CON = ~((A & B) | (A & CI) | (B & CI));
  assign SN = ~(A ^ B ^ CI);
endmodule
module INVx11_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = ~A;
endmodule
module INVx13_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = ~A;
endmodule
module INVx2_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = ~A;
endmodule
module INVx3_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = ~A;
endmodule
module INVx4_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = ~A;
endmodule
module INVx5_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = ~A;
endmodule
module INVx6_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = ~A;
endmodule
module INVx8_ASAP7_75t_SL (input logic A, output logic Y);
  assign Y = ~A;
endmodule
module MAJx2_ASAP7_75t_SL (input logic A, input logic B, input logic C, output logic Y);
  assign Y = (A & B) | (A & C) | (B & C);
endmodule
module MAJx3_ASAP7_75t_SL (input logic A, input logic B, input logic C, output logic Y);
  assign Y = (A & B) | (A & C) | (B & C);
endmodule
module NAND2x1_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = ~(A & B);
endmodule
module NAND2x2_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = ~(A & B);
endmodule
module NAND3x1_ASAP7_75t_SL (input logic A, input logic B, input logic C, output logic Y);
  assign Y = ~(A & B & C);
endmodule
module NAND3x2_ASAP7_75t_SL (input logic A, input logic B, input logic C, output logic Y);
  assign Y = ~(A & B & C);
endmodule
module NOR2x1_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = ~(A | B);
endmodule
module NOR2x2_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = ~(A | B);
endmodule
module NOR3x1_ASAP7_75t_SL (input logic A, input logic B, input logic C, output logic Y);
  assign Y = ~(A | B | C);
endmodule
module NOR3x2_ASAP7_75t_SL (input logic A, input logic B, input logic C, output logic Y);
  assign Y = ~(A | B | C);
endmodule
module OA211x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic B, input logic C, output logic Y);
  assign Y = (A1 | A2) & B & C;
endmodule
module OA21x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = (A1 | A2) & B;
endmodule
module OA221x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic B1, input logic B2, input logic C, output logic Y);
  assign Y = (A1 | A2) & (B1 | B2) & C;
endmodule
module OA222x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic B1, input logic B2, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 | A2) & (B1 | B2) & (C1 | C2);
endmodule
module OA22x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 | A2) & (B1 | B2);
endmodule
module OA31x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B1, output logic Y);
  assign Y = (A1 | A2 | A3) & B1;
endmodule
module OA331x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & C1;
endmodule
module OA331x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & C1;
endmodule
module OA332x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & (C1 | C2);
endmodule
module OA332x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, input logic C1, input logic C2, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & (C1 | C2);
endmodule
module OA33x2_ASAP7_75t_SL (input logic A1, input logic A2, input logic A3, input logic B1, input logic B2, input logic B3, output logic Y);
  assign Y = (A1 | A2 | A3) & (B1 | B2 | B3);
endmodule
module OAI21x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic B, output logic Y);
  assign Y = ~((A1 | A2) & B);
endmodule
module OAI22x1_ASAP7_75t_SL (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = ~((A1 | A2) & (B1 | B2));
endmodule
module OR2x2_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = A | B;
endmodule
module OR2x4_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = A | B;
endmodule
module OR2x6_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = A | B;
endmodule
module OR3x1_ASAP7_75t_SL (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A | B | C;
endmodule
module OR3x2_ASAP7_75t_SL (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A | B | C;
endmodule
module OR3x4_ASAP7_75t_SL (input logic A, input logic B, input logic C, output logic Y);
  assign Y = A | B | C;
endmodule
module OR4x1_ASAP7_75t_SL (input logic A, input logic B, input logic C, input logic D, output logic Y);
  assign Y = A | B | C | D;
endmodule
module OR4x2_ASAP7_75t_SL (input logic A, input logic B, input logic C, input logic D, output logic Y);
  assign Y = A | B | C | D;
endmodule
module OR5x1_ASAP7_75t_SL (input logic A, input logic B, input logic C, input logic D, input logic E, output logic Y);
  assign Y = A | B | C | D | E;
endmodule
module OR5x2_ASAP7_75t_SL (input logic A, input logic B, input logic C, input logic D, input logic E, output logic Y);
  assign Y = A | B | C | D | E;
endmodule
module TIEHIx1_ASAP7_75t_SL (output logic H);
  assign H = 1'b1;
endmodule
module TIELOx1_ASAP7_75t_SL (output logic L);
  assign L = 1'b0;
endmodule
module XNOR2x1_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = ~(A ^ B);
endmodule
module XNOR2x2_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = ~(A ^ B);
endmodule
module XOR2x1_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = A ^ B;
endmodule
module XOR2x2_ASAP7_75t_SL (input logic A, input logic B, output logic Y);
  assign Y = A ^ B;
endmodule
module SDFHx1_ASAP7_75t_SL (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN);
  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule
module SDFHx2_ASAP7_75t_SL (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN);
  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule
module SDFHx3_ASAP7_75t_SL (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN);
  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule
module SDFHx4_ASAP7_75t_SL (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN);
  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule
module DFFASRHQNx1_ASAP7_75t_SL (input logic CLK, input logic D, input logic RESETN, input logic SETN, output logic QN);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule
module DLLx1_ASAP7_75t_SL (input logic CLK, input logic D, output logic Q);
  always_latch
    if (!CLK)
      Q = D;
endmodule
module ICGx2_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
module ICGx3_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
module ICGx4_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
module ICGx5_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
