PRIMITIVE = 0x11D  # x^8 + x^4 + x^3 + x^2 + 1

EXP = [0] * 510
LOG = [0] * 256

value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= PRIMITIVE
for power in range(255, 510):
    EXP[power] = EXP[power - 255]


def alpha(power):
    return EXP[power % 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(256)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def poly_eval_low_first(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_eval_high_first(coefficients, x):
    result = 0
    for coefficient in coefficients:
        result = mul(result, x) ^ coefficient
    return result
