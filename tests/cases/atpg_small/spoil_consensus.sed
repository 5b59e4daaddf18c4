s/sg13g2_and2_1 term_bc (.A(b), .B(c), .X(bc));/sg13g2_and2_1 term_bc (.A(b), .B(a_n), .X(bc));/
