# Top, shift mode, ECO revision: the base's, since shift budgets don't move
source flow/plumbago/shift.sdc
