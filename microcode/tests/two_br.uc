; ----------------------------------------------------------------------------
; two_br.uc  Refused: two branches in one bundle
; ----------------------------------------------------------------------------
; expect: two BR in one bundle

.handler TEST GETS base=0x000 noprefetch

.start 0
        br    to=done eq a=r0 b=imm imm=1 len=2
      | br    to=done ne a=r0 b=imm imm=2 len=2
done:
        nop   end
