; ----------------------------------------------------------------------------
; close_dir.uc  Refused: directory operations after the access closes
; ----------------------------------------------------------------------------
; expect: a directory operation after the directory access has closed
; expect: a directory operation after the directory access has closed

.handler TEST GETS base=0x000 noprefetch

.start 0
        dwr   a=hh:2 b=r0 state=busy last
        drd   rd=r1 a=hh:2
        dwr   a=hh:2 b=r0 state=shared end
