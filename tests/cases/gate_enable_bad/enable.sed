s/\.enable      (deposit),/.enable      (emit_valid \& emit_last),/
