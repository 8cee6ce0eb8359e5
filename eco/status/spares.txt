# spare and tie cells of the ECO revision that release 1.3 takes into use
# cell                   role
spare_43_dff_set_reset   catch
spare_43_nand            clear
spare_43_nor             next
spare_43_oai             hold
spare_43_or              pause
spare_43_tie_high        tie
spare_43_tie_low_0       tie
