; ----------------------------------------------------------------------------
; close_class1.uc  Refused: a class-0 send in a response handler
; ----------------------------------------------------------------------------
; expect: a class-0 SEND in a handler of a class-1 opcode

.handler TEST 0xb5 base=0x000 noprefetch

.start 0
        dwr   a=hh:2 b=r0 sharers=zero limit last
        send  type=INV to=src end
