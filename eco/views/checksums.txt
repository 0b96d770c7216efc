# SHA-256 of the ECO's final DEF, netlist and SPEF, written by make eco-final
5741a1b96bd27377b7ffb27640431a50a5f9f6c7066cdd5c87a8815525a761a4  6_final.def
21fed784e54c6f565aca3d3e914b0592b06d27d8e8d186ba3fde94565274f400  6_final.v
7d02844246049c19336aa87cb364bae4f433885a1355722e423587a6834a27cf  6_final.spef without its *DATE line
